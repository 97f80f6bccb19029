# Murphi protocol models

RUMUR ?= rumur
BUILD ?= ../build/murphi
THREADS ?= 2
TIME_LIMIT ?= 300
MODELS := rmw_pipeline window_rotation

.PHONY: all clean rumur $(MODELS:%=check-%)
.SECONDARY:

all: $(MODELS:%=check-%)

# Fail without rumur, also when every verifier is up to date
rumur:
	@command -v $(RUMUR) >/dev/null || { echo "murphi: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# Generate the verifier
$(BUILD)/%.c: %.m | rumur $(BUILD)
	@echo "murphi: generating the $* verifier"
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

# Compile it
$(BUILD)/%.verifier: $(BUILD)/%.c
	@echo "murphi: compiling the $* verifier"
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run it under the time limit
# A run that is cut off, exits non-zero or lacks the verdict line fails.
$(MODELS:%=check-%): check-%: $(BUILD)/%.verifier | rumur
	@echo "murphi: checking $* with $(THREADS) threads, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E 'cover "|No error found|error\(s\) found|states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*/murphi:   /'; \
	if [ $$status -eq 124 ]; then \
	  echo "murphi: $* FAILED, cut off after $(TIME_LIMIT) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  sed -n '/error trace/,$$p' $(BUILD)/$*.log | head -n 200; \
	  echo "murphi: $* FAILED with exit status $$status, full log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	echo "murphi: $* passed in $$seconds s"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
