-- Plane unit bank pipeline

-- Two words and a 2-bit sum stand for the 64 words of 256 bits.
const
  ADDRESSES : 2;
  DATA_MODULUS : 4;
  WRITE_LIMIT : 5;

type
  Address : 0..ADDRESSES-1;
  Data : 0..DATA_MODULUS-1;
  Contribution : 1..2;
  Cycle : 0..3;
  Age : 0..7;
  Lanes : 4..8;
  Kind : enum { Idle, Accumulate, Retire };
  Role : enum { Free, Open, Retiring };

  -- One read-modify-write or retire read in flight. The value field holds
  -- rd_out in the read stage, rd_stage after E1 and wr_back after E2.
  Operation : record
    kind : Kind;
    address : Address;
    contribution : Contribution;
    value : Data;
    expected : Data;
    age : Age;
  end;

var
  lanes : Lanes;
  cycle : Cycle;

  -- Bank contents and cleared flags
  memory : array [Address] of Data;
  cleared : array [Address] of boolean;

  -- Pipeline registers
  read_port : Operation;
  staging : Operation;
  write_back : Operation;

  -- Plane held by the unit
  role : Role;
  phase : Cycle;
  next_retire : Address;

  -- Sum added to each word since its last retire read
  sum : array [Address] of Data;


function row_slot() : boolean;
begin
  if lanes = 8 then
    return cycle % 2 = phase;
  else
    return cycle = phase;
  end;
end;

function retire_slot() : boolean;
begin
  return cycle % 2 = phase % 2;
end;

procedure Vacate(var operation : Operation);
begin
  undefine operation;
  operation.kind := Idle;
end;

-- One clock edge with the command presented to the bank
-- Every update below reads only register values from before the edge.
procedure Tick(kind : Kind; address : Address; contribution : Contribution);
var
  reading : Operation;
  staged : Operation;
  writing : Operation;
  flags : array [Address] of boolean;
  entering : Operation;
begin
  reading := read_port;
  staged := staging;
  writing := write_back;
  flags := cleared;

  -- Check the single port
  assert !(kind != Idle & writing.kind = Accumulate) "read and write in one cycle";

  -- Read at E0
  Vacate(entering);
  if kind != Idle then
    entering.kind := kind;
    entering.address := address;
    entering.age := 0;
    if !isundefined(memory[address]) then
      entering.value := memory[address];
    end;
    if kind = Accumulate then
      entering.contribution := contribution;
      sum[address] := (sum[address] + contribution) % DATA_MODULUS;
    else
      entering.expected := sum[address];
      sum[address] := 0;
    end;
  end;
  read_port := entering;

  -- Capture the read-staging register at E1
  -- Forward only from a write still in flight. wr_back keeps its last sum
  -- while a retire read passes, and that sum is stale once the flag is set.
  if reading.kind != Idle then
    staging := reading;
    staging.age := reading.age + 1;
    if flags[reading.address] then
      staging.value := 0;
      if reading.kind = Accumulate then
        cover "accumulate into a cleared word" true;
      end;
    elsif writing.kind = Accumulate & writing.address = reading.address then
      staging.value := writing.value;
      if reading.kind = Retire then
        cover "retire takes a forwarded sum" true;
      else
        cover "accumulate takes a forwarded sum" true;
      end;
    else
      assert !isundefined(reading.value) "unknown SRAM data used";
      staging.value := reading.value;
    end;

    if reading.kind = Retire then
      assert staging.value = staging.expected "retire returns a wrong sum";
      cleared[reading.address] := true;
    else
      cleared[reading.address] := false;
    end;
  else
    Vacate(staging);
  end;

  -- Sum into the write-back register at E2
  if staged.kind = Accumulate then
    write_back := staged;
    write_back.value := (staged.value + staged.contribution) % DATA_MODULUS;
    write_back.age := staged.age + 1;
  else
    Vacate(write_back);
  end;

  -- Write at E3
  if writing.kind = Accumulate then
    assert writing.age + 1 <= WRITE_LIMIT "write lands late";
    memory[writing.address] := writing.value;
  end;

  cycle := (cycle + 1) % 4;
end;


-- Reset with unknown SRAM contents
ruleset eight_lanes : boolean do
  startstate "reset"
    if eight_lanes then
      lanes := 8;
    else
      lanes := 4;
    end;
    cycle := 0;
    for a : Address do
      undefine memory[a];
      cleared[a] := true;
      sum[a] := 0;
    end;
    Vacate(read_port);
    Vacate(staging);
    Vacate(write_back);
    role := Free;
    undefine phase;
    undefine next_retire;
  end;
end;


-- Clock edges
rule "idle cycle"
  true
==>
begin
  Tick(Idle, 0, 1);
end;

ruleset a : Address; c : Contribution do
  rule "row"
    role = Open & row_slot()
  ==>
  begin
    Tick(Accumulate, a, c);
  end;
end;

rule "retire read"
  role = Retiring & retire_slot()
==>
begin
  Tick(Retire, next_retire, 1);
  if next_retire = ADDRESSES - 1 then
    role := Free;
    undefine phase;
    undefine next_retire;
  else
    next_retire := next_retire + 1;
  end;
end;


-- Sequencer decisions between edges
ruleset p : Cycle do
  rule "open plane"
    role = Free & (lanes = 4 | p < 2)
  ==>
  begin
    role := Open;
    phase := p;
  end;
end;

rule "last row issued"
  role = Open
==>
begin
  role := Retiring;
  next_retire := 0;
end;


liveness "unit drains and frees"
  role = Free & read_port.kind = Idle & staging.kind = Idle & write_back.kind = Idle;
