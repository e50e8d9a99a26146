const
  NVOTE: 3;
  NWORD: 2;
  NQUEUE: 2;
  QDEPTH: 2;
  CDEPTH: 3;

type
  vote_t: 0..NVOTE-1;
  word_id_t: 0..NWORD-1;
  queue_id_t: 0..NQUEUE-1;
  flags_t: array [vote_t] of boolean;
  vstate_t: enum { UNSENT, QUEUED, ISSUED, DROPPED, DISCARDED };
  msgkind_t: enum { M_VOTE, M_SCAN };

  msg_t: record
    kind: msgkind_t;
    word: word_id_t;
    turn: boolean;
    vote: vote_t;
  end;

var
  -- VOTE GENERATOR
  vstate: array [vote_t] of vstate_t;
  vword: array [vote_t] of word_id_t;
  vturn: array [vote_t] of boolean;

  -- WAY QUEUES, ONE PER PORT, AND PIPELINE CHANNEL
  queue: array [queue_id_t] of array [0..QDEPTH-1] of vote_t;
  qcount: array [queue_id_t] of 0..QDEPTH;
  chan: array [0..CDEPTH-1] of msg_t;
  ccount: 0..CDEPTH;

  -- SCAN POINTER AND SWEEP
  started: boolean;        -- scan of the turn-0 group has started
  next_started: boolean;   -- scan of the following group has started
  scan_next: 0..NWORD;
  sweeping: boolean;       -- sweep_busy
  sweep_next: 0..NWORD;    -- scan reads of the previous ring during the sweep
  late_count: 0..NVOTE;

  -- WORDS
  mem_flags: array [word_id_t] of flags_t;
  mem_turn: array [word_id_t] of boolean;
  reported: array [word_id_t] of boolean;

-- COMMON PROCEDURES

-- A vote is kept while the scan read of its word for its turn lies ahead
-- and the read of the same word one ring earlier has been issued. The words
-- are read in order, so the turn-0 read of word wd has been issued once
-- scan_next passes it. The turn-1 group is the turn-0 group one ring later.
function read_done(wd: word_id_t): boolean;
begin
  return started & scan_next > wd;
end;

function accepts(wd: word_id_t; t: boolean): boolean;
begin
  if t then
    return read_done(wd);
  end;
  return !read_done(wd);
end;

procedure send(k: msgkind_t; wd: word_id_t; t: boolean; v: vote_t);
begin
  assert ccount < CDEPTH "pipeline channel overflow";
  undefine chan[ccount];
  chan[ccount].kind := k;
  chan[ccount].word := wd;
  chan[ccount].turn := t;
  if k = M_VOTE then chan[ccount].vote := v; end;
  ccount := ccount + 1;
end;

procedure pop_queue(q: queue_id_t);
begin
  for i: 0..QDEPTH-2 do
    if i + 1 < qcount[q] then queue[q][i] := queue[q][i+1]; end;
  end;
  undefine queue[q][qcount[q]-1];
  qcount[q] := qcount[q] - 1;
end;

procedure pop_chan();
begin
  for i: 0..CDEPTH-2 do
    if i + 1 < ccount then chan[i] := chan[i+1]; end;
  end;
  undefine chan[ccount-1];
  ccount := ccount - 1;
end;

function quiet(): boolean;
begin
  return (forall q: queue_id_t do qcount[q] = 0 end) & ccount = 0 & next_started & !sweeping
         & forall v: vote_t do vstate[v] != UNSENT end;
end;

-- VOTE GENERATOR

ruleset v: vote_t; wd: word_id_t; t: boolean; q: queue_id_t do
  rule "send vote"
    vstate[v] = UNSENT & qcount[q] < QDEPTH & !sweeping
  ==>
  begin
    vstate[v] := QUEUED;
    vword[v] := wd;
    vturn[v] := t;
    queue[q][qcount[q]] := v;
    qcount[q] := qcount[q] + 1;
  end;
end;

-- WAY ISSUE
-- The scan start sends the first scan read in the same cycle, ahead of any
-- vote. Later scan reads may interleave with votes.

rule "scan start"
  !started & !sweeping & ccount < CDEPTH
==>
begin
  started := true;
  send(M_SCAN, 0, false, 0);
  scan_next := 1;
end;

rule "scan read"
  started & scan_next < NWORD & ccount < CDEPTH
==>
begin
  send(M_SCAN, scan_next, false, 0);
  scan_next := scan_next + 1;
end;

-- the following group starts 4 cycles later, after the last scan read
rule "next scan start"
  started & scan_next = NWORD & !next_started
==>
begin
  next_started := true;
end;

-- The sweep has no clear operation. It masks the scans of one whole ring,
-- here the turn-1 scan of the same words one ring earlier, whose write-backs
-- leave every word as the zero word of turn 0.
rule "sweep scan read"
  sweeping & sweep_next < NWORD & ccount < CDEPTH
==>
begin
  send(M_SCAN, sweep_next, true, 0);
  sweep_next := sweep_next + 1;
end;

-- A head outside its window is dropped without taking an issue cycle. Of
-- the heads in their window any one may issue, which covers the choice of
-- the one read first.
ruleset q: queue_id_t do
  rule "drop late head"
    qcount[q] > 0 & !accepts(vword[queue[q][0]], vturn[queue[q][0]])
  ==>
  var v: vote_t;
  begin
    v := queue[q][0];
    pop_queue(q);
    vstate[v] := DROPPED;
    late_count := late_count + 1;
  end;

  rule "issue vote"
    qcount[q] > 0 & !sweeping & ccount < CDEPTH & accepts(vword[queue[q][0]], vturn[queue[q][0]])
  ==>
  var v: vote_t;
  begin
    v := queue[q][0];
    pop_queue(q);
    vstate[v] := ISSUED;
    send(M_VOTE, vword[v], vturn[v], v);
  end;
end;

-- WORDS
-- A word raises an error on a message it does not expect. The
-- read-modify-write of one message is atomic here.

rule "word takes message"
  ccount > 0
==>
var mg: msg_t;
begin
  mg := chan[0];
  pop_chan();
  switch mg.kind
  case M_VOTE:
    assert mem_turn[mg.word] = mg.turn "vote reaches a word of another turn";
    assert !sweeping "vote during the sweep";
    mem_flags[mg.word][mg.vote] := true;

  case M_SCAN:
    -- during the sweep a stale word is read as zero and the flags are masked
    if !sweeping then
      assert mem_turn[mg.word] = mg.turn "scan reads a word that was not cleared for its turn";
      assert !reported[mg.word] "word scanned twice";
      for v: vote_t do
        assert mem_flags[mg.word][v] = (vstate[v] = ISSUED & vword[v] = mg.word & vturn[v] = mg.turn)
          "scan flags differ from the accepted votes";
      end;
      reported[mg.word] := true;
    end;
    clear mem_flags[mg.word];
    mem_turn[mg.word] := !mg.turn;
  end;
end;

-- The sweep ends only when every scan read of its ring has left the
-- pipeline, because a word not yet read still holds what it held before.
rule "sweep end"
  sweeping & sweep_next = NWORD
  & forall i: 0..CDEPTH-1 do i >= ccount | chan[i].kind != M_SCAN end
==>
begin
  sweeping := false;
end;

rule "rest"
  quiet()
==>
var dropped: 0..NVOTE;
begin
  for v: vote_t do
    if vstate[v] = ISSUED & vturn[v] = mem_turn[vword[v]] then
      assert mem_flags[vword[v]][v] "accepted vote missing at rest";
    end;
  end;
  dropped := 0;
  for v: vote_t do
    if vstate[v] = DROPPED then dropped := dropped + 1; end;
  end;
  assert late_count = dropped "late count differs";
  clear vstate;
  late_count := 0;
  for v: vote_t do vstate[v] := UNSENT; undefine vword[v]; undefine vturn[v]; end;
  started := false;
  next_started := false;
  scan_next := 0;
  clear reported;
  for wd: word_id_t do
    clear mem_flags[wd];
    mem_turn[wd] := false;
  end;
end;

startstate
begin
  for v: vote_t do vstate[v] := UNSENT; undefine vword[v]; undefine vturn[v]; end;
  undefine queue;
  for q: queue_id_t do qcount[q] := 0; end;
  undefine chan;
  ccount := 0;
  started := false;
  next_started := false;
  scan_next := 0;
  late_count := 0;
  clear reported;

  -- memory holds leftovers at clock return, and the sweep runs first
  sweeping := true;
  sweep_next := 0;
  for wd: word_id_t do clear mem_flags[wd]; end;
  mem_flags[0][0] := true;
  mem_turn[0] := false;
  mem_turn[1] := true;
end;

cover "late vote dropped" late_count > 0;
cover "vote of the next turn taken" exists v: vote_t do vstate[v] = ISSUED & vturn[v] end;
cover "scan read during the sweep" sweeping & sweep_next > 0;
