const
  NADDR: 2;
  NVOTE: 3;

type
  addr_t: 0..NADDR-1;
  vote_t: 0..NVOTE-1;
  flags_t: array [vote_t] of boolean;
  kind_t: enum { OP_VOTE, OP_SCAN };

  word_t: record
    data: flags_t;
    turn: boolean;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    addr: addr_t;
    turn: boolean;    -- turn the operation reads
    bit: vote_t;      -- vote only
    data: flags_t;    -- word read (R, D) or word to write (M)
    dturn: boolean;   -- turn of data
    poison: boolean;  -- read on the edge of a write to its address
    near3: boolean;   -- R: write of the operation three ahead, captured at issue
    held: word_t;
    fwd: boolean;     -- D: data is a forwarded word
    seen: flags_t;    -- ghost, flags a scan must report
    expect: flags_t;  -- ghost, word the operation must write
  end;

var
  ram: array [addr_t] of word_t;
  r: stage_t;
  d: stage_t;
  m: stage_t;

  -- ABSTRACT WORDS
  absval: array [addr_t] of flags_t;
  absturn: array [addr_t] of boolean;

  written: array [addr_t] of boolean;
  issued: array [vote_t] of boolean;
  scans_left: 0..1;

-- COMMON PROCEDURES

procedure idle(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function empty_flags(): flags_t;
var f: flags_t;
begin
  for i: vote_t do f[i] := false; end;
  return f;
end;

function same(a: flags_t; b: flags_t): boolean;
begin
  for i: vote_t do
    if a[i] != b[i] then return false; end;
  end;
  return true;
end;

function hits(s: stage_t; a: addr_t): boolean;
begin
  return s.valid & s.addr = a;
end;

-- word that the operation in M writes at the end of this cycle
function written_word(s: stage_t): word_t;
var w: word_t;
begin
  w.data := s.data;
  w.turn := s.dturn;
  return w;
end;

-- Word seen by the operation in D. The write of the operation one ahead is
-- in M and wins, then the word chosen in R. A word of the other turn fails
-- its check and reads as zero.
function base_of(): flags_t;
var src: word_t;
begin
  if hits(m, d.addr) then
    src := written_word(m);
  else
    assert d.fwd | !d.poison "read of a word written on the same edge is used";
    src.data := d.data; src.turn := d.dturn;
  end;
  if src.turn != d.turn then
    return empty_flags();
  end;
  return src.data;
end;

function in_flight(): boolean;
begin
  return r.valid | d.valid | m.valid;
end;

-- ONE CLOCK EDGE

procedure clock(issue: stage_t);
var
  nr: stage_t;
  nd: stage_t;
  nm: stage_t;
  base: flags_t;
begin
  -- D: merge, the write of the operation one ahead taken from M
  idle(nm);
  if d.valid then
    base := base_of();
    nm := d;
    switch d.kind
    case OP_VOTE:
      nm.data := base;
      nm.data[d.bit] := true;
      nm.dturn := d.turn;
    case OP_SCAN:
      assert same(base, d.seen) "scan reports a lost or stale flag";
      nm.data := empty_flags();
      nm.dturn := !d.turn;
    end;
  end;

  -- R: the write two ahead is in M, the one three ahead was captured at issue
  idle(nd);
  if r.valid then
    nd := r;
    nd.fwd := true;
    if hits(m, r.addr) then
      nd.data := m.data; nd.dturn := m.dturn;
    elsif r.near3 then
      nd.data := r.held.data; nd.dturn := r.held.turn;
    else
      nd.fwd := false;
    end;
  end;

  -- issue: registered read, undefined on a same-address write
  nr := issue;
  if issue.valid then
    nr.data := ram[issue.addr].data;
    nr.dturn := ram[issue.addr].turn;
    nr.poison := hits(m, issue.addr);
    nr.near3 := hits(m, issue.addr);
    if nr.near3 then nr.held := written_word(m); end;
  end;

  -- write port
  if m.valid then
    assert same(m.data, m.expect) "write-back differs from the abstract word";
    ram[m.addr].data := m.data;
    ram[m.addr].turn := m.dturn;
    written[m.addr] := true;
  end;

  m := nm;
  d := nd;
  r := nr;
end;

procedure new_op(var s: stage_t; k: kind_t; a: addr_t);
begin
  undefine s;
  s.valid := true;
  s.kind := k;
  s.addr := a;
  s.turn := absturn[a];
  s.poison := false;
  s.near3 := false;
  s.fwd := false;
  s.seen := empty_flags();
end;

-- RULES

ruleset a: addr_t; v: vote_t do
  rule "issue vote"
    !issued[v]
  ==>
  var s: stage_t;
  begin
    new_op(s, OP_VOTE, a);
    s.bit := v;
    absval[a][v] := true;
    s.expect := absval[a];
    issued[v] := true;
    clock(s);
  end;
end;

ruleset a: addr_t do
  rule "issue scan"
    scans_left > 0
  ==>
  var s: stage_t;
  begin
    new_op(s, OP_SCAN, a);
    s.seen := absval[a];
    s.expect := empty_flags();
    absval[a] := empty_flags();
    absturn[a] := !absturn[a];
    scans_left := scans_left - 1;
    clock(s);
  end;
end;

rule "bubble"
  in_flight()
==>
var s: stage_t;
begin
  idle(s);
  clock(s);
end;

rule "restart"
  !in_flight() & scans_left = 0 & forall v: vote_t do issued[v] end
==>
begin
  for a: addr_t do
    if written[a] then
      assert same(ram[a].data, absval[a]) & ram[a].turn = absturn[a] "memory differs from the abstract word at rest";
    end;
  end;
  clear issued;
  scans_left := 1;
end;

startstate
begin
  idle(r); idle(d); idle(m);
  clear issued;
  clear written;
  scans_left := 1;

  -- address 1 holds a word left from the previous turn
  for a: addr_t do
    ram[a].data := empty_flags();
    ram[a].turn := false;
    absval[a] := empty_flags();
    absturn[a] := false;
  end;
  ram[1].data[0] := true;
  ram[1].turn := true;
end;

cover "forward at distance 1" d.valid & hits(m, d.addr);
cover "forward at distance 2" r.valid & hits(m, r.addr);
cover "forward at distance 3" r.valid & r.near3 & !hits(m, r.addr);
cover "stale word read" d.valid & !d.fwd & !hits(m, d.addr) & d.dturn != d.turn;
