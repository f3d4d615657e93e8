-- bin messages between arbiter, bank and sweep; the bins check each one

const
  NBIN: 4;
  NS: 3;
  MAXC: 2;

type
  bin_t: 0..NBIN-1;
  sid_t: 0..NS-1;
  cnt_t: 0..NS;
  msg_t: enum { ACCEPT, READ, WRITE, EVICT, RESTART };
  bst_t: enum { EMPTY, BUSY, SETTLE, OCC };
  status_t: enum { FREE, ACC, DROP, DONE };

  op_t: record
    v: boolean;
    id: sid_t;
    rd: boolean;
    done: boolean;
  end;

var
  -- sender side: flags, pending operations, window
  flag: array [bin_t] of boolean;
  ops: array [bin_t] of array [cnt_t] of op_t;
  nops: array [bin_t] of cnt_t;
  wrote: array [bin_t] of boolean;
  nused: cnt_t;
  flushing: boolean;

  -- receiver side: one state machine per bin
  bst: array [bin_t] of bst_t;
  owed: array [bin_t] of cnt_t;
  reads: array [bin_t] of cnt_t;
  held: array [bin_t] of array [sid_t] of boolean;
  cnt: array [bin_t] of 0..MAXC;
  st: array [sid_t] of status_t;

procedure clear_op(var o: op_t);
begin
  o.v := false;
  undefine o.id;
  undefine o.rd;
  undefine o.done;
end;

-- receiver: an unexpected message is an error
procedure deliver(m: msg_t; b: bin_t; i: sid_t);
begin
  switch m
  case ACCEPT:
    assert st[i] = FREE "sample accepted twice";
    st[i] := ACC;
    if bst[b] = EMPTY then
      owed[b] := 1;
    else
      assert owed[b] < NS "too many operations";
      owed[b] := owed[b] + 1;
      reads[b] := reads[b] + 1;
    endif;
    bst[b] := BUSY;
  case READ:
    assert bst[b] = BUSY "read of a bin with no operation";
    assert reads[b] > 0 "read not owed";
    reads[b] := reads[b] - 1;
  case WRITE:
    assert bst[b] = BUSY "write of a bin with no operation";
    assert owed[b] > 0 "write not owed";
    assert st[i] = ACC "write of a sample not accepted";
    owed[b] := owed[b] - 1;
    if cnt[b] < MAXC then
      held[b][i] := true;
      cnt[b] := cnt[b] + 1;
    else
      st[i] := DROP;
    endif;
    if owed[b] = 0 then
      assert reads[b] = 0 "write ahead of its read";
      bst[b] := SETTLE;
    endif;
  case EVICT:
    assert bst[b] = OCC "eviction of a bin not settled";
    for j: sid_t do
      if held[b][j] then
        assert st[j] = ACC "sample evicted twice";
        st[j] := DONE;
        held[b][j] := false;
      endif;
    endfor;
    cnt[b] := 0;
    bst[b] := EMPTY;
  case RESTART:
    for c: bin_t do
      assert bst[c] = EMPTY "restart with an occupied bin";
    endfor;
  endswitch;
end;

-- sender: arbiter accepts, bank reads and writes, sweep evicts
ruleset b: bin_t do
  rule "accept"
    nused < NS & !flushing
  ==>
  begin
    ops[b][nops[b]].v := true;
    ops[b][nops[b]].id := nused;
    ops[b][nops[b]].rd := flag[b];
    ops[b][nops[b]].done := false;
    nops[b] := nops[b] + 1;
    flag[b] := true;
    deliver(ACCEPT, b, nused);
    nused := nused + 1;
  endrule;

  rule "read"
    exists k: cnt_t do ops[b][k].v & ops[b][k].rd & !ops[b][k].done endexists
  ==>
  var k: cnt_t;
  begin
    k := 0;
    while !(ops[b][k].v & ops[b][k].rd & !ops[b][k].done) do
      k := k + 1;
    endwhile;
    ops[b][k].done := true;
    deliver(READ, b, ops[b][k].id);
  endrule;

  rule "write"
    nops[b] > 0 & (!ops[b][0].rd | ops[b][0].done)
  ==>
  begin
    deliver(WRITE, b, ops[b][0].id);
    for k: cnt_t do
      if k + 1 <= NS then
        if k + 1 < nops[b] then
          ops[b][k] := ops[b][k + 1];
        elsif k + 1 = nops[b] then
          clear_op(ops[b][k]);
        endif;
      endif;
    endfor;
    nops[b] := nops[b] - 1;
    wrote[b] := true;
  endrule;

  rule "evict"
    flag[b] & nops[b] = 0 & !wrote[b]
  ==>
  begin
    flag[b] := false;
    deliver(EVICT, b, 0);
  endrule;
endruleset;

rule "restart"
  nused < NS & !flushing & exists c: bin_t do flag[c] endexists
==>
begin
  flushing := true;
endrule;

rule "flush done"
  flushing & forall c: bin_t do !flag[c] endforall
==>
begin
  flushing := false;
  deliver(RESTART, 0, 0);
endrule;

-- one clock edge: the receivers settle the last writes
rule "edge"
  true
==>
begin
  for c: bin_t do
    if wrote[c] then
      wrote[c] := false;
    endif;
    if bst[c] = SETTLE & nops[c] = 0 then
      bst[c] := OCC;
    endif;
  endfor;
endrule;

startstate
begin
  for c: bin_t do
    flag[c] := false;
    for k: cnt_t do clear_op(ops[c][k]); endfor;
    nops[c] := 0;
    wrote[c] := false;
    bst[c] := EMPTY;
    owed[c] := 0;
    reads[c] := 0;
    for j: sid_t do held[c][j] := false; endfor;
    cnt[c] := 0;
  endfor;
  nused := 0;
  flushing := false;
  for j: sid_t do st[j] := FREE; endfor;
end;

invariant "every accepted sample evicted or dropped exactly once"
  (nused = NS & forall c: bin_t do bst[c] = EMPTY endforall)
    -> forall j: sid_t do st[j] != ACC endforall;

invariant "flag mirrors the bin"
  forall c: bin_t do flag[c] = (bst[c] != EMPTY) endforall;

cover "ninth hit" exists j: sid_t do st[j] = DROP endexists;
cover "flush" flushing & exists c: bin_t do flag[c] endexists;

liveness "every bin drains"
  nused = NS & forall c: bin_t do bst[c] = EMPTY endforall;
