const
  NVOTE: 4;
  NWORD: 2;
  DEPTH: 3;        -- an operation issued in cycle c writes at the end of c + 3
  GAP: 4;          -- the rest of the ring, repeated at will
  SCAN: 5;         -- the scan reads word w in cycle SCAN + 2 w, the sweep in cycle 2 w
  LAST_VOTE: 9;
  LAST: 13;

type
  vote_t: 0..NVOTE-1;
  word_id_t: 0..NWORD-1;
  cycle_t: 0..LAST;
  flags_t: array [vote_t] of boolean;
  vstate_t: enum { UNSENT, HANDED, DISCARDED };
  kind_t: enum { OP_IDLE, OP_VOTE, OP_SCAN };

  op_t: record
    kind: kind_t;
    word: word_id_t;
    turn: boolean;
    vote: vote_t;
  end;

var
  -- VOTE GENERATOR
  vstate: array [vote_t] of vstate_t;
  vword: array [vote_t] of word_id_t;
  vturn: array [vote_t] of boolean;

  -- WAY: THE OPERATION OF THIS CYCLE AND THE READ-MODIFY-WRITE PIPELINE
  now: cycle_t;
  issue: op_t;
  port_used: boolean;
  pipe: array [0..DEPTH-1] of op_t;   -- pipe[i] was issued i + 1 cycles ago
  sweeping: boolean;                  -- sweep_busy

  -- WORDS
  mem_flags: array [word_id_t] of flags_t;
  mem_turn: array [word_id_t] of boolean;
  reported: array [word_id_t] of boolean;

-- COMMON PROCEDURES

procedure idle(var op: op_t);
begin
  op.kind := OP_IDLE;
  op.word := 0;
  op.turn := false;
  op.vote := 0;
end;

-- The sweep reads the words for the previous turn in cycles 0 and 2, the
-- scan for this turn in cycles SCAN and SCAN + 2. The way is free in every
-- other cycle.
function scan_cycle(c: cycle_t): boolean;
begin
  return c = 0 | c = 2 | c = SCAN | c = SCAN + 2;
end;

procedure start_cycle(c: cycle_t);
begin
  now := c;
  port_used := false;
  idle(issue);
  if scan_cycle(c) then
    issue.kind := OP_SCAN;
    if c < GAP then
      issue.word := c / 2;
      issue.turn := true;
    else
      issue.word := (c - SCAN) / 2;
    end;
  end;
end;

-- The issue rule of the vote generator: a word is handed over in a cycle in
-- which its way does not scan, before the read for its own turn and at most
-- 45 cycles before it. The gap stands for more than 45 cycles, so the first
-- cycle open to a word is in the gap, and a word of the next turn, read a
-- ring later, is never handed over.
function may_hand(wd: word_id_t; t: boolean): boolean;
begin
  if scan_cycle(now) then return false; end;
  if t then return false; end;
  return now >= GAP & now < SCAN + 2 * wd;
end;

-- The write-back of an operation. A word raises an error on an operation it
-- does not expect.
procedure write_back(op: op_t);
begin
  switch op.kind
  case OP_VOTE:
    assert mem_turn[op.word] = op.turn "vote reaches a word of another turn";
    assert !sweeping "vote during the sweep";
    mem_flags[op.word][op.vote] := true;

  case OP_SCAN:
    -- during the sweep a stale word is read as zero and the flags are masked
    if !sweeping then
      assert mem_turn[op.word] = op.turn "scan reads a word that was not cleared for its turn";
      assert !reported[op.word] "word scanned twice";
      for v: vote_t do
        assert mem_flags[op.word][v] = (vstate[v] = HANDED & vword[v] = op.word & vturn[v] = op.turn)
          "scan flags differ from the handed-over votes";
      end;
      reported[op.word] := true;
    end;
    clear mem_flags[op.word];
    mem_turn[op.word] := !op.turn;

  else
  end;
end;

procedure clock(next: cycle_t);
begin
  write_back(pipe[DEPTH-1]);
  for i: 1..DEPTH-1 do
    pipe[DEPTH-i] := pipe[DEPTH-1-i];
  end;
  pipe[0] := issue;
  start_cycle(next);
end;

function drained(): boolean;
begin
  return forall i: 0..DEPTH-1 do pipe[i].kind = OP_IDLE end;
end;

-- VOTE GENERATOR AND PORT
-- The word enters the way in the cycle it is handed over. A word handed
-- over in a scan cycle of its way is lost, because the way takes the scan.

ruleset v: vote_t; wd: word_id_t; t: boolean do
  rule "hand over word"
    vstate[v] = UNSENT & !port_used & now <= LAST_VOTE & may_hand(wd, t)
  ==>
  begin
    port_used := true;
    vword[v] := wd;
    vturn[v] := t;
    if sweeping then
      vstate[v] := DISCARDED;
    else
      vstate[v] := HANDED;
      if issue.kind = OP_IDLE then
        issue.kind := OP_VOTE;
        issue.word := wd;
        issue.turn := t;
        issue.vote := v;
      end;
    end;
  end;
end;

-- CLOCK

rule "clock"
  now < LAST & now != GAP
==>
begin
  clock(now + 1);
end;

rule "clock in the gap"
  now = GAP
==>
begin
  clock(GAP);
end;

rule "leave the gap"
  now = GAP & !sweeping
==>
begin
  clock(GAP + 1);
end;

-- The sweep has no clear operation. It masks the reads of one whole ring,
-- here those of the previous turn in cycles 0 and 2, whose write-backs leave
-- every word as the zero word of this turn. It ends only when every read of
-- its ring has left the pipeline, because a word not yet written back still
-- holds what it held before.
rule "sweep end"
  sweeping & now > 2
  & forall i: 0..DEPTH-1 do pipe[i].kind != OP_SCAN end
==>
begin
  sweeping := false;
end;

rule "rest"
  now = LAST
==>
begin
  assert drained() & issue.kind = OP_IDLE "operation in flight at rest";
  for v: vote_t do
    if vstate[v] = HANDED & vturn[v] = mem_turn[vword[v]] then
      assert mem_flags[vword[v]][v] "handed-over vote missing at rest";
    end;
  end;
  for v: vote_t do vstate[v] := UNSENT; vword[v] := 0; vturn[v] := false; end;
  clear reported;
  for wd: word_id_t do
    clear mem_flags[wd];
    mem_turn[wd] := false;
  end;
  start_cycle(GAP);
end;

startstate
begin
  for v: vote_t do vstate[v] := UNSENT; vword[v] := 0; vturn[v] := false; end;
  for i: 0..DEPTH-1 do idle(pipe[i]); end;
  clear reported;

  -- memory holds leftovers at clock return, and the sweep runs first
  sweeping := true;
  for wd: word_id_t do clear mem_flags[wd]; end;
  mem_flags[0][0] := true;
  mem_turn[0] := false;
  mem_turn[1] := true;
  start_cycle(0);
end;

cover "vote in the gap" issue.kind = OP_VOTE & now = GAP;
cover "vote discarded in the sweep" exists v: vote_t do vstate[v] = DISCARDED end;
cover "vote in the cycle before its read" issue.kind = OP_VOTE & !issue.turn & now + 1 = SCAN + 2 * issue.word;
cover "votes in consecutive cycles" issue.kind = OP_VOTE & pipe[0].kind = OP_VOTE;
