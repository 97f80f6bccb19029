-- Plane window and buffer rotation

-- Plane numbers wrap at 16 instead of 256, and a retire has 2 commands
-- instead of 64. Sixteen is the smallest width at which a jump opens and
-- retires planes that no particle touches.
const
  PLANES : 16;
  IN_ORDER : 8;
  UNITS : 5;
  WINDOW : 4;
  RETIRE_COMMANDS : 2;
  CHANNEL_DEPTH : 2;

type
  Plane : 0..PLANES-1;
  Unit : 0..UNITS-1;
  Depth : 0..WINDOW-1;
  Command : 0..RETIRE_COMMANDS-1;
  Pending : 0..UNITS;
  Fill : 0..CHANNEL_DEPTH;
  Slot : 0..CHANNEL_DEPTH-1;
  Frame : enum { Idle, Running, Flushing };
  Holding : enum { Free, Accumulating, Retiring };
  Kind : enum { Rows, Retire };

  -- A Rows message stands for every row of one particle. Its unit and plane
  -- are those of the window base, and row dz goes to unit + dz with plane + dz.
  Message : record
    kind : Kind;
    unit : Unit;
    plane : Plane;
    command : Command;
    frame_last : boolean;
  end;

  Particle : record
    valid : boolean;
    low : Plane;
    last : boolean;
  end;

  Buffer : record
    holding : Holding;
    plane : Plane;
  end;

var
  -- Sequencer
  frame : Frame;
  base : Plane;
  pointer : Unit;
  busy : array [Unit] of boolean;
  retire_count : Pending;
  retire_unit : Unit;
  retire_plane : Plane;
  command : Command;
  particle : Particle;

  -- Row and command pipeline to the units
  channel : array [Slot] of Message;
  fill : Fill;

  -- Plane held by each unit, as its own messages show it
  buffer : array [Unit] of Buffer;
  output_open : boolean;
  output_next : Plane;
  output_top : Plane;

  -- Reference taken from the particle stream
  expected_retire : Plane;
  frame_top : Plane;
  frame_ending : boolean;


function offset(upper : Plane; lower : Plane) : Plane;
begin
  return (upper + PLANES - lower) % PLANES;
end;

function unit_at(first : Unit; step : Pending) : Unit;
begin
  return (first + step) % UNITS;
end;

function plane_at(first : Plane; step : Pending) : Plane;
begin
  return (first + step) % PLANES;
end;

procedure Send(message : Message);
begin
  assert fill < CHANNEL_DEPTH "channel overflow";
  channel[fill] := message;
  fill := fill + 1;
end;

procedure Pop();
begin
  for s : Slot do
    if s + 1 < fill then
      channel[s] := channel[s + 1];
    end;
  end;
  fill := fill - 1;
  undefine channel[fill];
end;

-- Queue one plane for retire behind those already queued
procedure QueueRetire(unit : Unit; plane : Plane);
begin
  if retire_count = 0 then
    retire_unit := unit;
    retire_plane := plane;
    command := 0;
  end;
  assert unit_at(retire_unit, retire_count) = unit "retire queue skips a unit";
  assert plane_at(retire_plane, retire_count) = plane "retire queue skips a plane";
  busy[unit] := true;
  retire_count := retire_count + 1;
end;

-- Retire the four open planes at frame end
procedure StartFlush();
begin
  for dz : Depth do
    QueueRetire(unit_at(pointer, dz), plane_at(base, dz));
  end;
  frame_ending := true;
  frame := Flushing;
end;

procedure Consume();
begin
  undefine particle;
  particle.valid := false;
end;


startstate "core reset"
  frame := Idle;
  undefine base;
  pointer := 0;
  for u : Unit do
    busy[u] := false;
    undefine buffer[u];
    buffer[u].holding := Free;
  end;
  retire_count := 0;
  undefine retire_unit;
  undefine retire_plane;
  undefine command;
  Consume();
  undefine channel;
  fill := 0;
  undefine expected_retire;
  undefine frame_top;
  frame_ending := false;
  output_open := false;
  undefine output_next;
  undefine output_top;
end;


-- Particle port
ruleset low : Plane; last : boolean do
  rule "particle arrives"
    !particle.valid
  ==>
  begin
    particle.valid := true;
    particle.low := low;
    particle.last := last;
  end;
end;


-- Frame start
rule "open window"
  frame = Idle & particle.valid
==>
begin
  for u : Unit do
    assert !busy[u] "frame starts over a busy unit";
  end;
  base := particle.low;
  frame := Running;
  expected_retire := particle.low;
  frame_top := plane_at(particle.low, WINDOW - 1);
  frame_ending := false;
  if particle.low = PLANES - 1 then
    cover "window opens across the plane wrap" true;
  end;
end;


-- Particle inside the window
rule "issue rows"
  frame = Running & particle.valid & particle.low = base & fill < CHANNEL_DEPTH
==>
var
  rows : Message;
begin
  undefine rows;
  rows.kind := Rows;
  rows.unit := pointer;
  rows.plane := base;
  Send(rows);
  frame_top := plane_at(particle.low, WINDOW - 1);
  if particle.last then
    StartFlush();
  end;
  Consume();
end;


-- Window advance by one plane
rule "advance window"
  frame = Running & particle.valid
  & offset(particle.low, base) >= 1 & offset(particle.low, base) < IN_ORDER
  & !busy[unit_at(pointer, WINDOW)]
==>
begin
  QueueRetire(pointer, base);
  pointer := unit_at(pointer, 1);
  base := plane_at(base, 1);
  if base = 0 then
    cover "window base crosses the plane wrap" true;
  end;
  if offset(particle.low, base) >= WINDOW then
    cover "advance retires a plane no particle touched" true;
  end;
end;


-- Out-of-order particle dropped by software
rule "drop held particle"
  frame = Running & particle.valid & offset(particle.low, base) >= IN_ORDER
==>
begin
  if particle.last then
    cover "dropped particle ends the frame" true;
    StartFlush();
  end;
  Consume();
end;


-- Retire commands in plane order
rule "issue retire command"
  retire_count > 0 & fill < CHANNEL_DEPTH
==>
var
  retire : Message;
  last_plane : boolean;
begin
  -- Check order against the particle stream
  last_plane := frame = Flushing & retire_plane = plane_at(base, WINDOW - 1);
  if command = 0 then
    assert retire_plane = expected_retire "plane retired out of order";
    assert last_plane = (frame_ending & retire_plane = frame_top) "frame-last flag wrong";
    expected_retire := plane_at(expected_retire, 1);
  end;

  retire.kind := Retire;
  retire.unit := retire_unit;
  retire.plane := retire_plane;
  retire.command := command;
  retire.frame_last := last_plane;
  Send(retire);

  -- Step the queue after the last command
  if command = RETIRE_COMMANDS - 1 then
    busy[retire_unit] := false;
    retire_count := retire_count - 1;
    if retire_count = 0 then
      undefine retire_unit;
      undefine retire_plane;
      undefine command;
    else
      retire_unit := unit_at(retire_unit, 1);
      retire_plane := plane_at(retire_plane, 1);
      command := 0;
    end;
  else
    command := command + 1;
  end;
end;


-- Frame end
rule "flush done"
  frame = Flushing & retire_count = 0
==>
begin
  frame := Idle;
  undefine base;
  undefine expected_retire;
  undefine frame_top;
  frame_ending := false;
end;


-- Delivery at the head of the pipeline
rule "deliver rows"
  fill > 0 & channel[0].kind = Rows
==>
var
  u : Unit;
  p : Plane;
begin
  -- Open the output frame at its first row
  if !output_open then
    output_open := true;
    output_next := channel[0].plane;
  end;
  output_top := plane_at(channel[0].plane, WINDOW - 1);

  -- Check each row against its unit
  for dz : Depth do
    u := unit_at(channel[0].unit, dz);
    p := plane_at(channel[0].plane, dz);
    assert offset(p, output_next) < UNITS "row reaches a retired plane";
    assert buffer[u].holding != Retiring "row reaches a retiring unit";
    if buffer[u].holding = Accumulating then
      assert buffer[u].plane = p "unit holds two planes";
    else
      for other : Unit do
        assert buffer[other].holding = Free | buffer[other].plane != p "plane split over two units";
      end;
      buffer[u].holding := Accumulating;
      buffer[u].plane := p;
    end;
  end;

  Pop();
end;

rule "deliver retire command"
  fill > 0 & channel[0].kind = Retire
==>
var
  u : Unit;
  p : Plane;
begin
  u := channel[0].unit;
  p := channel[0].plane;
  -- Check the command against its unit
  assert output_open "retire outside a frame";
  if channel[0].command = 0 then
    assert p = output_next "plane leaves out of order";
    assert !channel[0].frame_last | p = output_top "frame-last flag on an inner plane";
    output_next := plane_at(p, 1);
    if buffer[u].holding = Free then
      for other : Unit do
        assert buffer[other].holding = Free | buffer[other].plane != p "retire from a unit without the plane";
      end;
      cover "untouched plane retired" true;
    else
      assert buffer[u].holding = Accumulating & buffer[u].plane = p "retire from a unit with another plane";
    end;
    buffer[u].holding := Retiring;
    buffer[u].plane := p;
  else
    assert buffer[u].holding = Retiring & buffer[u].plane = p "retire command out of turn";
  end;
  -- Free the unit after its last command
  if channel[0].command = RETIRE_COMMANDS - 1 then
    undefine buffer[u];
    buffer[u].holding := Free;
    if channel[0].frame_last then
      output_open := false;
      undefine output_next;
      undefine output_top;
    end;
  end;

  Pop();
end;


invariant "a plane is held by one unit"
  forall u : Unit do
    forall v : Unit do
      u = v | buffer[u].holding = Free | buffer[v].holding = Free | buffer[u].plane != buffer[v].plane
    end
  end;

liveness "every frame can finish"
  frame = Idle & fill = 0 & retire_count = 0 & !particle.valid & !output_open;
