-- histogram update pipeline of one channel partition, one rule per clock

const
  WORDS: 2;
  SLOT: 4;
  MAXV: 7;
  FWD_DEPTH: 2;

type
  addr_t: 0..WORDS-1;
  value_t: 0..MAXV;
  phase_t: 0..SLOT-1;
  kind_t: enum { UPDATE, ENGINE, PEEK };

  op_t: record
    valid: boolean;
    kind: kind_t;
    addr: addr_t;
    write: boolean;
    match1: boolean;
    match2: boolean;
    expect: value_t;
  end;

  data_t: record
    known: boolean;
    value: value_t;
  end;

  fwd_t: record
    valid: boolean;
    addr: addr_t;
    value: value_t;
  end;

var
  mem: array [addr_t] of value_t;
  spec: array [addr_t] of value_t;
  h1: op_t;
  h2: op_t;
  ram_out: data_t;
  read_data: data_t;
  fwd1: fwd_t;
  fwd2: fwd_t;
  phase: phase_t;
  step: addr_t;

function apply(kind: kind_t; v: value_t): value_t;
begin
  if kind = UPDATE then
    if v = MAXV then
      return MAXV;
    else
      return v + 1;
    end;
  else
    return v / 2;
  end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_fwd(var f: fwd_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_data(var d: data_t);
begin
  undefine d;
  d.known := false;
end;

-- one clock edge; launch is the operation presented to port A in this cycle
procedure clock(launch: op_t);
var
  v: value_t;
  result: value_t;
  next_h2: op_t;
  next_ram: data_t;
  next_fwd: fwd_t;
begin
  -- compute stage: forward mux, new value, port B write
  clear_fwd(next_fwd);
  if h2.valid then
    if h2.match1 then
      v := fwd1.value;
    elsif h2.match2 then
      v := fwd2.value;
    else
      assert read_data.known "read data taken from a read that collided with a write";
      v := read_data.value;
    end;
    assert v = h2.expect "update lost or counted twice";
    if h2.write then
      result := apply(h2.kind, v);
      next_fwd.valid := true;
      next_fwd.addr := h2.addr;
      next_fwd.value := result;
    end;
  end;

  -- port A read of the launched operation, same-edge write makes it undefined
  clear_data(next_ram);
  if launch.valid then
    next_ram.known := true;
    next_ram.value := mem[launch.addr];
    if h2.valid then
      if h2.write & h2.addr = launch.addr then
        next_ram.known := false;
        undefine next_ram.value;
      end;
    end;
  end;

  -- address compares for the operation entering the compute stage
  clear_op(next_h2);
  if h1.valid then
    next_h2 := h1;
    next_h2.match1 := false;
    next_h2.match2 := false;
    if h2.valid then
      if h2.write & h2.addr = h1.addr then
        next_h2.match1 := true;
      end;
    end;
    if FWD_DEPTH >= 2 & fwd1.valid then
      if fwd1.addr = h1.addr then
        next_h2.match2 := true;
      end;
    end;
  end;

  if next_fwd.valid then
    mem[next_fwd.addr] := next_fwd.value;
  end;
  if FWD_DEPTH >= 2 then
    fwd2 := fwd1;
  end;
  fwd1 := next_fwd;
  if ram_out.known then
    read_data := ram_out;
  else
    clear_data(read_data);
  end;
  ram_out := next_ram;
  h2 := next_h2;
  h1 := launch;
end;

-- reference: every operation applied in launch order
procedure launch_op(var op: op_t; kind: kind_t; a: addr_t; write: boolean);
begin
  op.valid := true;
  op.kind := kind;
  op.addr := a;
  op.write := write;
  op.match1 := false;
  op.match2 := false;
  op.expect := spec[a];
  if write then
    spec[a] := apply(kind, spec[a]);
  end;
end;

startstate
begin
  for a: addr_t do
    mem[a] := 0;
    spec[a] := 0;
  end;
  clear_op(h1);
  clear_op(h2);
  clear_data(ram_out);
  clear_data(read_data);
  clear_fwd(fwd1);
  clear_fwd(fwd2);
  phase := 0;
  step := 0;
end;

rule "idle"
  true
==>
var
  op: op_t;
begin
  clear_op(op);
  clock(op);
end;

ruleset a: addr_t do
  rule "ring read"
    true
  ==>
  var
    op: op_t;
  begin
    launch_op(op, PEEK, a, false);
    clock(op);
  end;
end;

-- transfer with an update at bin a; in the engine slot the update is dropped
ruleset a: addr_t; age: boolean do
  rule "transfer with update"
    true
  ==>
  var
    op: op_t;
  begin
    if phase = SLOT - 1 then
      launch_op(op, ENGINE, step, age);
      step := (step + 1) % WORDS;
    else
      launch_op(op, UPDATE, a, true);
    end;
    phase := (phase + 1) % SLOT;
    clock(op);
  end;
end;

ruleset age: boolean do
  rule "transfer without update"
    true
  ==>
  var
    op: op_t;
  begin
    if phase = SLOT - 1 then
      launch_op(op, ENGINE, step, age);
      step := (step + 1) % WORDS;
    else
      clear_op(op);
    end;
    phase := (phase + 1) % SLOT;
    clock(op);
  end;
end;

invariant "memory equals the in-order reference once the pipeline is empty"
  (!h1.valid & !h2.valid) -> forall a: addr_t do mem[a] = spec[a] end;
