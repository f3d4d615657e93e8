-- bin bank pipeline, cycle by cycle, scaled down to two banks of two bins

const
  NB: 2;
  NA: 2;
  NS: 3;
  P: 16;
  Q: 8;
  W: 4;
  LAG: 0;
  MAXC: 2;
  SKD: 1;
  IDLE: 3;
  PER: 2;
  BOUND: 24;

type
  pos_t: 0..P-1;
  quad_t: 0..Q-1;
  addr_t: 0..NA-1;
  bank_t: 0..NB-1;
  sid_t: 0..NS-1;
  mask_t: 0..7;
  status_t: enum { FREE, HELD, ACC, DROP, DONE, LOST };
  fsm_t: enum { RUN, FLUSH, REPLAY };

  smp_t: record
    v: boolean;
    pos: pos_t;
    id: sid_t;
    ep: boolean;
    occ: boolean;
    now: boolean;
  end;

  op_t: record
    v: boolean;
    a: addr_t;
    two: boolean;
    i0: sid_t;
    i1: sid_t;
    rep: boolean;
    rd: boolean;
  end;

  wr_t: record
    v: boolean;
    a: addr_t;
    d: mask_t;
  end;

  sw_t: record
    v: boolean;
    q: quad_t;
    occ: array [bank_t] of boolean;
    line: boolean;
  end;

var
  -- environment
  nused: 0..NS;
  quiet: 0..BOUND;
  inep: boolean;
  flips: 0..1;
  st: array [sid_t] of status_t;

  -- window and arbitration
  live: boolean;
  need: boolean;
  sp: quad_t;
  head: pos_t;
  ep: boolean;
  idle: 0..IDLE;
  fsm: fsm_t;
  h0: smp_t;
  h1: smp_t;
  x: array [0..1] of smp_t;
  skid: array [0..SKD-1] of smp_t;
  scnt: 0..SKD;

  -- banks
  occ: array [bank_t] of array [addr_t] of boolean;
  mem: array [bank_t] of array [addr_t] of mask_t;
  ghost: array [bank_t] of array [addr_t] of mask_t;
  s0: array [bank_t] of op_t;
  s1: array [bank_t] of op_t;
  s2: array [bank_t] of op_t;
  w1: array [bank_t] of wr_t;
  w2: array [bank_t] of wr_t;
  pa_en: array [bank_t] of boolean;
  pa_sw: array [bank_t] of boolean;
  pa_a: array [bank_t] of addr_t;
  so: array [bank_t] of mask_t;
  rdq: array [bank_t] of mask_t;

  -- sweep
  since: 0..7;
  linep: boolean;
  ws1: sw_t;
  ws2: sw_t;
  ws3: sw_t;
  ws4: sw_t;
  ws5: sw_t;
  loaded: boolean;

  -- pair bus checks
  lastq: quad_t;
  lastv: boolean;
  gap: 0..7;

function pw(i: sid_t): mask_t;
begin
  if i = 0 then return 1; elsif i = 1 then return 2; else return 4; endif;
end;

function has(m: mask_t; i: sid_t): boolean;
begin
  return (m / pw(i)) % 2 = 1;
end;

function popc(m: mask_t): 0..3;
begin
  return m % 2 + (m / 2) % 2 + (m / 4) % 2;
end;

function sdq(a: quad_t; b: quad_t): -4..3;
var d: 0..Q-1;
begin
  d := (a - b + Q) % Q;
  if d >= Q / 2 then return d - Q; else return d; endif;
end;

function qof(p: pos_t): quad_t;
begin
  return p / NB;
end;

function bof(p: pos_t): bank_t;
begin
  return p % NB;
end;

function aof(p: pos_t): addr_t;
begin
  return qof(p) % NA;
end;

function ahead(a: pos_t; b: pos_t): boolean;
var d: 0..P-1;
begin
  d := (a - b + P) % P;
  return d > 0 & d < P / 2;
end;

function rel(p: pos_t; s: quad_t): pos_t;
begin
  return (p - NB * s + P) % P;
end;

procedure clear_smp(var s: smp_t);
begin
  s.v := false;
  undefine s.pos;
  undefine s.id;
  undefine s.ep;
  undefine s.occ;
  undefine s.now;
end;

function rep_of(s: smp_t): boolean;
begin
  return s.occ | (s0[bof(s.pos)].v & s0[bof(s.pos)].a = aof(s.pos));
end;

procedure clear_op(var o: op_t);
begin
  o.v := false;
  undefine o.a;
  undefine o.two;
  undefine o.i0;
  undefine o.i1;
  undefine o.rep;
  undefine o.rd;
end;

procedure clear_sw(var s: sw_t);
begin
  s.v := false;
  undefine s.q;
  undefine s.occ;
  undefine s.line;
end;

procedure mark(i: sid_t; old: status_t; new: status_t);
begin
  assert st[i] = old "sample counted twice or lost";
  st[i] := new;
end;

procedure accept(i: sid_t);
begin
  assert st[i] = FREE | st[i] = HELD "sample accepted twice";
  st[i] := ACC;
end;

function inflight(a: addr_t; c0: smp_t; c1: smp_t): boolean;
begin
  if c0.v & aof(c0.pos) = a then return true; endif;
  if c1.v & aof(c1.pos) = a then return true; endif;
  for i: 0..1 do
    if x[i].v & aof(x[i].pos) = a then return true; endif;
  endfor;
  for i: 0..SKD-1 do
    if i < scnt & aof(skid[i].pos) = a then return true; endif;
  endfor;
  for b: bank_t do
    if s0[b].v & s0[b].a = a then return true; endif;
  endfor;
  return false;
end;

function drained(): boolean;
begin
  if nused < NS | fsm != RUN | x[0].v | x[1].v | scnt > 0 then return false; endif;
  if ws1.v | ws2.v | ws3.v | ws4.v | ws5.v then return false; endif;
  for b: bank_t do
    if s0[b].v | s1[b].v | s2[b].v then return false; endif;
  endfor;
  if live & sdq(qof(head), sp) >= 0 then return false; endif;
  return true;
end;

procedure cycle(i0v: boolean; i0p: pos_t; i1v: boolean; i1p: pos_t; tog: boolean);
var
  c0: smp_t;
  c1: smp_t;
  force: boolean;
  pend: boolean;
  d0: pos_t;
  d1: pos_t;
  rs0: boolean;
  cap0: boolean;
  imm0: boolean;
  acc0: boolean;
  rs1: boolean;
  cap1: boolean;
  imm1: boolean;
  acc1: boolean;
  nlive: boolean;
  nneed: boolean;
  nsp: quad_t;
  nep: boolean;
  load: boolean;
  tohead: boolean;
  diff: -4..3;
  avail: boolean;
  sok: boolean;
  go: boolean;
  swrd: array [bank_t] of boolean;
  cand: array [bank_t] of 0..3;
  crep: array [bank_t] of boolean;
  look0: boolean;
  look1: boolean;
  cpos: array [bank_t] of pos_t;
  issue: array [bank_t] of boolean;
  x0go: boolean;
  x1go: boolean;
  merge: boolean;
  skpop: boolean;
  free: 0..SKD;
  nx: array [0..1] of smp_t;
  nop: array [bank_t] of op_t;
  base: mask_t;
  nw: mask_t;
  cnt: 0..3;
  emit: mask_t;
  eq: quad_t;
  nso: array [bank_t] of mask_t;
begin
  -- environment inputs
  if tog then
    inep := !inep;
    flips := flips + 1;
  endif;
  clear_smp(c0);
  clear_smp(c1);
  force := false;
  if fsm = RUN then
    if i0v then
      c0.v := true;
      c0.pos := i0p;
      c0.id := nused;
      c0.ep := inep;
      nused := nused + 1;
    endif;
    if i1v then
      c1.v := true;
      c1.pos := i1p;
      c1.id := nused;
      c1.ep := inep;
      nused := nused + 1;
    endif;
  else
    -- not ready while flushing and replaying
    if fsm = REPLAY then
      c0 := h0;
      c1 := h1;
      force := true;
    endif;
    if i0v then
      st[nused] := LOST;
      nused := nused + 1;
    endif;
    if i1v then
      st[nused] := LOST;
      nused := nused + 1;
    endif;
  endif;
  if nused = NS & !(i0v | i1v) & quiet < BOUND then
    quiet := quiet + 1;
  endif;

  -- window test
  -- the head follows one stage later, so the sample registers count as pending
  pend := (live & sdq(qof(head), sp) >= 0) | x[0].v | x[1].v;
  nlive := live;
  nneed := need;
  nsp := sp;
  nep := ep;
  load := false;
  rs0 := false;
  cap0 := false;
  imm0 := false;
  acc0 := false;
  if c0.v then
    d0 := rel(c0.pos, sp);
    rs0 := force | need | !live | c0.ep != ep | (d0 >= W & d0 < P / 2);
    cap0 := rs0 & pend & !force;
    imm0 := rs0 & !cap0;
    acc0 := imm0 | (!rs0 & d0 < W);
    if imm0 then
      nlive := true;
      nneed := false;
      nsp := (qof(c0.pos) - LAG + Q) % Q;
      nep := c0.ep;
      load := true;
    endif;
    if acc0 then
      accept(c0.id);
    elsif !cap0 then
      st[c0.id] := LOST;
    endif;
  endif;
  rs1 := false;
  cap1 := false;
  imm1 := false;
  acc1 := false;
  if c1.v & !cap0 then
    d1 := rel(c1.pos, nsp);
    rs1 := nneed | !nlive | c1.ep != nep | (d1 >= W & d1 < P / 2);
    cap1 := rs1 & (acc0 | pend);
    imm1 := rs1 & !cap1;
    acc1 := imm1 | (!rs1 & d1 < W);
    if imm1 then
      nlive := true;
      nneed := false;
      nsp := (qof(c1.pos) - LAG + Q) % Q;
      nep := c1.ep;
      load := true;
    endif;
    if acc1 then
      accept(c1.id);
    elsif !cap1 then
      st[c1.id] := LOST;
    endif;
  endif;

  -- flags of the window stage samples, before this cycle's updates
  look0 := c0.v & occ[bof(c0.pos)][aof(c0.pos)];
  look1 := c1.v & occ[bof(c1.pos)][aof(c1.pos)];

  -- sweep decision
  tohead := fsm = FLUSH | idle = IDLE;
  diff := sdq(qof(head), sp);
  if tohead then
    avail := live & diff >= 0;
  else
    avail := live & diff > LAG;
  endif;
  if linep then
    sok := since >= PER + 1;
  else
    sok := since >= PER - 1;
  endif;
  go := avail & sok & !loaded & !inflight(sp % NA, c0, c1);
  assert !(go & load) "window load while the sweep advances";

  -- arbitration
  -- bank b is read b cycles after bank 0
  swrd[0] := ws1.v & ws1.occ[0];
  swrd[1] := ws2.v & ws2.occ[1];
  merge := x[0].v & x[1].v & x[0].pos % W = x[1].pos % W;
  x0go := false;
  x1go := false;
  skpop := false;
  for b: bank_t do
    cand[b] := 0;
    undefine cpos[b];
    issue[b] := false;
    if scnt > 0 & bof(skid[0].pos) = b then
      cand[b] := 1;
      cpos[b] := skid[0].pos;
    else
      -- per-bank order: a bank with skid entries takes no new sample
      for i: 0..SKD-1 do
        if i < scnt & bof(skid[i].pos) = b then cand[b] := 3; endif;
      endfor;
      if cand[b] = 0 then
        if x[0].v & bof(x[0].pos) = b then
          cand[b] := 2;
          cpos[b] := x[0].pos;
        elsif x[1].v & bof(x[1].pos) = b then
          cand[b] := 3;
          cpos[b] := x[1].pos;
        endif;
      elsif cand[b] = 3 then
        cand[b] := 0;
      endif;
    endif;
    if cand[b] = 1 then
      crep[b] := rep_of(skid[0]);
    elsif cand[b] = 2 then
      crep[b] := rep_of(x[0]);
    elsif cand[b] = 3 then
      crep[b] := rep_of(x[1]);
    else
      crep[b] := false;
    endif;
    if cand[b] != 0 then
      issue[b] := !(crep[b] & swrd[b]);
      -- the later bank read of a decided quad goes before any write of its word
      if b = 1 & ws1.v & ws1.occ[1] & ws1.q % NA = aof(cpos[b]) then
        issue[b] := false;
      endif;
    endif;
    clear_op(nop[b]);
    if issue[b] then
      nop[b].v := true;
      nop[b].a := aof(cpos[b]);
      nop[b].rep := crep[b];
      nop[b].rd := nop[b].rep & !(s0[b].v & s0[b].a = nop[b].a) & !(s1[b].v & s1[b].a = nop[b].a);
      nop[b].two := false;
      if cand[b] = 1 then
        nop[b].i0 := skid[0].id;
        skpop := true;
      elsif cand[b] = 2 then
        nop[b].i0 := x[0].id;
        x0go := true;
        if merge then
          nop[b].two := true;
          nop[b].i1 := x[1].id;
          x1go := true;
        endif;
      else
        nop[b].i0 := x[1].id;
        x1go := true;
      endif;
    endif;
  endfor;

  -- skid buffer
  free := SKD - scnt;
  for i: 0..SKD-1 do
    if i < scnt then
      skid[i].occ := rep_of(skid[i]);
    endif;
  endfor;
  if skpop then
    for i: 0..SKD-1 do
      if i + 1 < SKD then
        skid[i] := skid[i + 1];
      endif;
    endfor;
    clear_smp(skid[SKD - 1]);
    scnt := scnt - 1;
  endif;
  for i: 0..1 do
    if x[i].v & !(i = 0 & x0go) & !(i = 1 & x1go) then
      if free > 0 then
        skid[scnt] := x[i];
        skid[scnt].occ := rep_of(x[i]);
        scnt := scnt + 1;
        free := free - 1;
      else
        mark(x[i].id, ACC, DROP);
      endif;
    endif;
  endfor;

  -- bank pipelines, oldest stage first
  emit := 0;
  for b: bank_t do
    nso[b] := so[b];
    if pa_en[b] then
      assert !(s2[b].v & s2[b].a = pa_a[b]) "read and write of one word on one edge";
      if pa_sw[b] then
        assert mem[b][pa_a[b]] = ghost[b][pa_a[b]] "stale eviction read";
      endif;
      nso[b] := mem[b][pa_a[b]];
      if pa_sw[b] then
        ghost[b][pa_a[b]] := 0;
      endif;
    endif;
    if (b = 0 & ws4.v & ws4.occ[0]) | (b = 1 & ws5.v & ws5.occ[1]) then
      emit := emit + rdq[b];
    endif;
    if s2[b].v then
      if !s2[b].rep then
        base := 0;
      elsif w1[b].v & w1[b].a = s2[b].a then
        base := w1[b].d;
      elsif w2[b].v & w2[b].a = s2[b].a then
        base := w2[b].d;
      else
        base := rdq[b];
      endif;
      assert base = ghost[b][s2[b].a] "stale read";
      nw := base;
      cnt := popc(base);
      if cnt < MAXC then
        nw := nw + pw(s2[b].i0);
        cnt := cnt + 1;
      else
        mark(s2[b].i0, ACC, DROP);
      endif;
      if s2[b].two then
        if cnt < MAXC then
          nw := nw + pw(s2[b].i1);
        else
          mark(s2[b].i1, ACC, DROP);
        endif;
      endif;
      mem[b][s2[b].a] := nw;
      ghost[b][s2[b].a] := nw;
      w2[b] := w1[b];
      w1[b].v := true;
      w1[b].a := s2[b].a;
      w1[b].d := nw;
    else
      w2[b] := w1[b];
      w1[b].v := false;
      undefine w1[b].a;
      undefine w1[b].d;
    endif;
    if !w2[b].v then
      undefine w2[b].a;
      undefine w2[b].d;
    endif;
    rdq[b] := so[b];
    so[b] := nso[b];
    s2[b] := s1[b];
    s1[b] := s0[b];
    s0[b] := nop[b];
    pa_en[b] := (issue[b] & nop[b].rd) | swrd[b];
    pa_sw[b] := swrd[b];
    if swrd[b] & b = 0 then
      pa_a[b] := ws1.q % NA;
    elsif swrd[b] then
      pa_a[b] := ws2.q % NA;
    elsif issue[b] & nop[b].rd then
      pa_a[b] := nop[b].a;
    else
      undefine pa_a[b];
    endif;
  endfor;


  -- occupancy flags: eviction clears, issue sets
  if go then
    for b: bank_t do
      assert !(issue[b] & nop[b].a = sp % NA) "issue to the bin being evicted";
    endfor;
  endif;

  -- pair bus checks
  for i: sid_t do
    if has(emit, i) then
      mark(i, ACC, DONE);
    endif;
  endfor;
  if ws4.v then
    assert gap >= PER - 1 "quads overlap on the pair bus";
    if ws4.line then
      assert gap >= PER + 1 "line start without two idle cycles";
    elsif lastv then
      assert ws4.q = (lastq + 1) % Q "quad skipped or repeated";
    endif;
    lastq := ws4.q;
    lastv := true;
    gap := 0;
  elsif gap < 7 then
    gap := gap + 1;
  endif;

  -- sweep pipeline
  ws5 := ws4;
  ws4 := ws3;
  ws3 := ws2;
  ws2 := ws1;
  clear_sw(ws1);
  if go then
    ws1.v := true;
    ws1.q := sp;
    ws1.line := linep;
    for b: bank_t do
      ws1.occ[b] := occ[b][sp % NA];
      occ[b][sp % NA] := false;
    endfor;
  endif;
  for b: bank_t do
    if issue[b] then
      occ[b][nop[b].a] := true;
    endif;
  endfor;
  if go then
    since := 0;
    linep := false;
  elsif since < 7 then
    since := since + 1;
  endif;
  if load then
    linep := true;
  endif;
  loaded := load;

  -- window state
  if load then
    sp := nsp;
  elsif go then
    sp := (sp + 1) % Q;
  endif;
  live := nlive;
  need := nneed;
  -- head from the sample registers; a head left behind by a run-on is passed by any new sample
  for i: 0..1 do
    if x[i].v then
      if x[i].now | ahead(x[i].pos, head) then
        head := x[i].pos;
      endif;
    endif;
  endfor;
  ep := nep;
  if acc0 | acc1 then
    idle := 0;
  elsif idle < IDLE then
    idle := idle + 1;
  endif;
  clear_smp(nx[0]);
  clear_smp(nx[1]);
  if acc0 then
    nx[0] := c0;
    nx[0].occ := look0;
    nx[0].now := imm0;
  endif;
  if acc1 then
    nx[1] := c1;
    nx[1].occ := look1;
    nx[1].now := imm1;
  endif;
  x := nx;

  -- restart control
  if fsm = FLUSH then
    if !pend then
      fsm := REPLAY;
    endif;
  elsif cap0 then
    h0 := c0;
    h1 := c1;
    st[c0.id] := HELD;
    if c1.v then st[c1.id] := HELD; endif;
    fsm := FLUSH;
  elsif cap1 then
    h0 := c1;
    clear_smp(h1);
    st[c1.id] := HELD;
    fsm := FLUSH;
  elsif fsm = REPLAY then
    clear_smp(h0);
    clear_smp(h1);
    fsm := RUN;
  endif;

  -- progress
  if quiet = BOUND then
    assert drained() "no progress after the last sample";
  endif;
end;

function offs(k: 0..8): 0..15;
begin
  if k = 8 then return 15; else return k; endif;
end;

ruleset a: boolean; k0: 0..8; c: boolean; k1: 0..8; t: boolean do
  rule "cycle"
    nused + (a ? 1 : 0) + (c ? 1 : 0) <= NS & (a | k0 = 0) & (c | k1 = 0) & (!t | flips = 0)
  ==>
  begin
    cycle(a, (NB * sp + offs(k0)) % P, c, (NB * sp + offs(k1)) % P, t);
  endrule;
endruleset;

startstate
begin
  nused := 0;
  quiet := 0;
  inep := false;
  flips := 0;
  for i: sid_t do st[i] := FREE; endfor;
  live := false;
  need := true;
  sp := 0;
  head := 0;
  ep := false;
  idle := 0;
  fsm := RUN;
  clear_smp(h0);
  clear_smp(h1);
  clear_smp(x[0]);
  clear_smp(x[1]);
  for i: 0..SKD-1 do clear_smp(skid[i]); endfor;
  scnt := 0;
  for b: bank_t do
    for a: addr_t do
      occ[b][a] := false;
      mem[b][a] := 0;
      ghost[b][a] := 0;
    endfor;
    clear_op(s0[b]);
    clear_op(s1[b]);
    clear_op(s2[b]);
    w1[b].v := false;
    undefine w1[b].a;
    undefine w1[b].d;
    w2[b].v := false;
    undefine w2[b].a;
    undefine w2[b].d;
    pa_en[b] := false;
    pa_sw[b] := false;
    undefine pa_a[b];
    so[b] := 0;
    rdq[b] := 0;
  endfor;
  since := 7;
  linep := false;
  clear_sw(ws1);
  clear_sw(ws2);
  clear_sw(ws3);
  clear_sw(ws4);
  clear_sw(ws5);
  loaded := false;
  undefine lastq;
  lastv := false;
  gap := 7;
end;

invariant "every accepted sample evicted or dropped exactly once"
  drained() -> forall i: sid_t do st[i] != ACC & st[i] != HELD endforall;

invariant "bin count bounded"
  forall b: bank_t do forall a: addr_t do popc(ghost[b][a]) <= MAXC endforall endforall;

cover "flush then replay" fsm = REPLAY;
cover "skid full" scnt = SKD;
cover "merged pair in flight" exists b: bank_t do s1[b].v & s1[b].two endexists;
cover "forward from the last write" exists b: bank_t do s2[b].v & s2[b].rep & w1[b].v & w1[b].a = s2[b].a endexists;
cover "forward from the write before" exists b: bank_t do s2[b].v & s2[b].rep & w2[b].v & w2[b].a = s2[b].a & !(w1[b].v & w1[b].a = s2[b].a) endexists;
cover "repeat hit read from the macro" exists b: bank_t do s2[b].v & s2[b].rd endexists;
cover "ninth hit" exists i: sid_t do st[i] = DROP endexists & scnt = 0;
cover "line start on the bus" ws4.v & ws4.line & lastv;
