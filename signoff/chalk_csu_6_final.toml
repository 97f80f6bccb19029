# Chalk-CSU goals of the final layout

# Power on the workload run
# Release 1.2 drew 85.50 mW on this run at TT. The goal is 15.8% below it.
[[goal]]
figure = "power_mw"
max = 72.0
