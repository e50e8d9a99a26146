Vote generator
==============

One vote generator serves each superlayer on ``clk_proc``. It takes the hits
of the superlayer's eight lanes in order of start, pairs each hit with the
live hits of the store, and turns the crossings that a hit gains into 64-bit
histogram words through the projection table. Eight word ports, one per pair
of ways, issue up to eight words per cycle straight into the histogram's
read-modify-write. Every released hit also goes to association with its table
entry.

A hit's own crossings and the crossings that a new pair adds to an older
partner (a widening) are written into a table of 32 places. The widenings are
found for all partners at once in the pair stage, because every place of the
store keeps the crossings of its window that it has not voted yet, and a fetch
buffer hands them out one per cycle. Each cycle every port picks one word
among the oldest pending slot groups of the places.
``model/dtt/tablepath.py`` (``TablePath``) follows the unit cycle by cycle,
and the unit testbench compares the two word for word.

Ports
-----

Cycle numbers below are ``C = 2 bx + ph``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``lane_valid``, ``lane_hit``, ``lane_pop``
     - in, in, out
     - Head of each receiver FIFO. ``lane_pop`` takes the head in the same
       cycle. At most one lane is popped per cycle.
   * - ``vote_valid[7:0]``, ``vote[7:0]``
     - out
     - Eight word ports (``N_VPORT``), one word each per cycle, no ready.
       Port p carries only words of ways p and p + 8, and a word is issued
       into its way in the cycle it is valid. ``vote_t`` is
       ``{way[3:0], addr[5:0], turn, mask[63:0]}``.
   * - ``assoc_valid``, ``assoc_hit``, ``assoc_entry``
     - out
     - One pulse per released hit, four cycles after its release, with the
       corrected 112-bit table entry.
   * - ``tbl_we``, ``tbl_addr``, ``tbl_wdata``
     - in
     - Writes entry ``tbl_addr`` into both table copies.
   * - ``tbl_re``, ``tbl_rdata``
     - in, out
     - ``tbl_rdata`` holds the corrected entry of ``tbl_addr`` from the sixth
       cycle after ``tbl_re`` until the next read back. Read backs must be at
       least two cycles apart.
   * - ``ecc_inject``
     - in
     - Bit 0 arms a single-bit error, bit 1 a double-bit error, for the next
       table write. The error goes into half 0 of both copies.
   * - ``evt``
     - out
     - Event pulses, see below.

``bx`` and ``ph`` give the release cycles and the read cycles of the words and
age the store.
``SL`` is not used. ``TABLE_INIT0`` and ``TABLE_INIT1`` name the memory
images.

Release
-------

A hit of start S is released in cycle ``E(S) = 2 (S + 6)`` (``REL_BX`` = 6)
at the earliest. Among the lane heads whose release cycle has come, the unit
takes the one with the lowest ``(S, lane)``, one per cycle. Because every rule
below is applied in this order, the pairs, the store and the words do not
depend on the latency of the lanes, as long as each hit reaches the unit by
its release cycle. A hit can also be taken later than ``E(S)`` when hits of
lower ``(S, lane)`` are still queued or the pair stage holds.

A hit that reaches the unit after ``E(S)`` is taken when it arrives and counted
as a late release (``evt[6]``). The count covers a hit taken after its
release cycle although the cycle before could take one, and a hit taken after
a hit of higher ``(S, lane)``. The model assumes no late release.

Pipeline
--------

E is the release cycle of the hit (its pop).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - E
     - Oldest eligible lane head popped
   * - E + 1
     - Read stage: the places of the store around the hit are read and
       tested, copy 0 of the table is read
   * - E + 2
     - Pair stage: own crossings, the crossings each partner gains, store
       write
   * - E + 3
     - Own stage: the own crossings and the corrected entry are written into
       a free own place. The fetch buffer hands out the first widening, which
       reads copy 1
   * - E + 4
     - First pick of an own word. Association output. The widening's
       syndrome is registered
   * - E + 5
     - Own word built. The widening is corrected and written into a free
       widening place
   * - E + 6
     - First own word issued
   * - E + 8
     - First word of the first widening issued

The pair stage holds while the own stage cannot be emptied in the cycle, and
a hit with partners also holds until the fetch buffer is empty at the end of
the cycle. The read and release stages then hold with it, and the hits wait
in the lane FIFOs.

Hit store and pairing
---------------------

The store has two places per cell (layer, column). It is kept in distributed
RAM as 16 banks, one per layer and column mod 4, 16 rows deep and indexed by
column / 4, so that the columns c - 1 to c + 1 of every layer fall into
different banks. Per cell it holds the valid flags and which place is newer,
and per place the stamp, the deadline cut, the fine time, the hit's window and
the crossings of that window that the hit has not voted yet (its open
crossings). The read stage tests all 32 places of the 16 banks in parallel and
reads their windows, and the pair stage reads the open crossings of the same
rows.

A hit's window is the set of crossings ``[max(T - 15, m), T]``, where m is the
first even crossing with ``S <= m + 20``. It is kept as a ring of 32 bits
indexed by ``t0 mod 32``. A window spans at most 16 crossings, so no two of
its crossings share ``t0 mod 16``. The open crossings and every per-place
intersection with the new hit's window are therefore kept folded to 16 bits
(bit ``t0 mod 16``), and a folded set is unfolded by ANDing it, repeated, with
the window it lies in. The rules are:

- A stored hit A is live for a new hit B when ``S_B <= T_A + 20``.
- A and B are partners when A is live, the layers differ, the columns differ
  by at most 1 and ``|T_A - T_B| <= 15``.
- The pair votes crossing t0 when t0 lies in both windows, which is
  ``max(S_A, S_B) <= (t0 & ~1) + 20`` over the range
  ``[max(T_A, T_B) - 15, min(T_A, T_B)]``. The other crossings of the range
  are late pair votes. ``evt[0]`` counts pairs with at least one.
- B's own crossings are the union of its pairs. A pair adds to A only the
  crossings that A has not voted yet (its own crossings and earlier
  widenings). These are A's open crossings within B's window, and B's window
  is then removed from A's open crossings. B starts with its window less its
  own crossings.
- B takes the first place of its cell that is not live for it, and the other
  place keeps its hit only if that one is live. When both are live, B still
  pairs but is not stored, and ``evt[1]`` counts it.

The place of the hit ahead is written at the edge at which the next hit's
tests are registered. The next hit therefore tests the hit ahead from the pair
stage's registers and intersects its own window with the window of the hit
ahead for that place, and the place that the write empties is dead for it too,
because hits come in order of start. The open crossings are read in the pair
stage, after the write of the hit ahead, so they need no forwarding.

The compares of the place tests on 5-bit differences are written as logic
rather than arithmetic, because synthesis builds a carry chain for every
compare. The full 12-bit difference is taken only against the start (live
test). For a live place, ``|T_A - T_B| <= 15`` holds exactly when the distance
``S_B - T_A`` lies in a range that follows from the delay ``S_B - T_B``, and
that range is found at the pop.

A background sweep empties every place whose stamp lies two quarters of the
crossing count behind ``bx``, in cycles with no hit in the read or pair stage.
Every row is visited many times a quarter at any rate the board sustains, so a
stored stamp never aliases across the 4096-crossing wrap. After a reset the
store is cleared for 16 cycles, during which no hit is released.

Widenings
---------

A hit that leaves the pair stage with partners loads the fetch buffer with
the folded crossings that each place gains, its fine time and its distance
``S_B - T_A`` (0 to 20 for a partner, from which the stamp is restored at the
hand-out), and a flag per partner that gains crossings. The place of the hit
ahead was read before its write, so its fine time and distance are kept
aside and replace the place's own at the hand-out. The buffer hands out one
widening per cycle, in order of layer, column mod 4 and age (the older place
of a cell first), while the next hits pair. A widening reads its table entry
from copy 1 in the cycle it is handed out (read stage), its syndrome is
registered in the next cycle (fix stage), and in the cycle after it is
corrected and written into a free widening place. While no widening place is free it waits in the fix stage, and
the read stage and the buffer wait with it. The buffer hands out nothing while
a read back is pending.

A partner that gains no crossing costs no cycle. A hit with partners leaves
the pair stage only when the buffer is empty at the end of the cycle, after
that cycle's hand-out, so that the buffer holds one hit at a time.

Hit table and pick
------------------

The table has 16 own places and 16 widening places. A job takes the lowest
free place of its kind. A place holds the hit's layer, column, base
``(T - 15) & ~1``, its crossings ``x[17:0]`` from the base, the corrected
entry and its bad flag. A word is pending for each slot group (9) with a
crossing and each position group of the columns c - 1 to c + 1 (low, high).
The data that the word builders read is written into a distributed-RAM copy
per port in the cycle after the job enters. A place written in cycle n is
picked from n + 1 and read by the builders from n + 2, and it is never written
while it is picked, so the copy is always in time. The pending words, the margin of each place and
the offers of the next pick are registers.

A word of the group with first crossing t0g and position group pg is read by
the scan in cycle ``R = 2 t0g + 60 + pg[2:1]``. A pick in cycle n issues its
words in n + 2, and does the following:

- Every pending word with ``n + 2 >= R`` is dropped and counted (``evt[4]``).
  The flags that are already past their read when a job enters are dropped at
  the write.
- Each place offers the words of its oldest pending slot group whose way is
  free in ``n + 2``. The ways of half h scan in cycle c when
  ``((x & 1) ^ ((x >> 2) & 1)) == h`` with ``x = c - 60``.
- On each port the first offered word wins, urgent words
  (``R - (n + 2) <= 4``) first, then in place order (own places 0 to 15, then
  widening places 16 to 31), the low position group before the high one. The
  winner's flag is cleared.
- A place with no flag left is freed at the end of the cycle. A place written
  in cycle n is offered from n + 1.

Every issued word therefore lands before its read, outside the scan cycles of
its way, and one per way and cycle. It is also issued at most 45 cycles
before its read, because a hit is released no earlier than ``E(S)``, its
first word goes six cycles later, and its crossings lie at or before ``S``
(the histogram's vote input derives the bound, which the histogram
enforces).

A place keeps its pending groups in order as A (the first group with a word
left), B (the next) and a tail mask of the groups after B. Only the offered
group can have lost a word to a pick, and only its words can pass their read
while it is offered, so every later group still holds all its words and a
single head group needs word flags. The margin ``e = n + 2 - (2 base + 60 +
pg[2:1])`` of the low position group is a 7-bit register saturated at -64 and
63. With ``r = floor((e - d) / 4) + 1``, where d is 1 for the high word when
its position group reads a cycle later, a group g is past its read when
``g < r`` and urgent when ``g <= r``.

The next pick is prepared from registers for both outcomes of the current one
(the head group keeps a word, or it is emptied), and the registered wins
select between them. The port of each word of A and B is registered one-hot.
The two words of a group always go to different ports, so a place offers at
most one word per port. Each port ranks 64 entries (urgent places 0 to 31, then the others) in
a tree of groups of four. The winner's place, position group and slot group
(``sel_group``) are registered together for the builders.

A job comes to the table prepared, so that the write only copies registers
into the place that takes it. Its margin, the words past their read, its first
two groups and their offers are prepared in the cycle before each write that
can take it: in the cycle that loads the own stage or the widening fix stage,
from the values that load it, and again in every cycle in which the job waits
there. The margin of a waiting job is kept as a 13-bit count for a write in
the next cycle and is saturated only at the write, as the place's margin
starts from the saturated value. A widening's count follows from its distance
``S - T`` to the start of the buffer's hit, so the fetch subtracts no stamps.

Jumps of the count
------------------

The release cycles, the margins of the table places and the free half of the
next pick all assume that ``C`` steps by one every cycle. A load or reload of
``bx`` breaks this (CONTROL bit 6, a reload after a phase slip, the first load
after power-up or a clock return), and the step can go either way. The
histogram decodes its slot from the same count, but two cycles later than the
pick that issues into it, so the words picked in the cycle of the step would
land under the new count. The unit registers ``C`` and compares the next count
with it plus one. In the cycle after a count that did not step by one, it

- drops the hits of the read, pair and own stages, the fetch buffer and the
  two widening stages,
- empties every table place with its pending words by clearing their valid
  bits and tail masks,
- issues no word picked in the cycle of the step, in this cycle or in the
  next.

The offers of the next pick are registers that the flush leaves alone, so
that no gate is added to the end of the pick loop. They still hold the old
count's words for one more pick, and that pick is not issued.

The jobs prepared for the table go with their stages. A job prepared in the
flush cycle is never written, because its stage is empty after the flush,
and a job written in the flush cycle is emptied with every other place. A job
written in the cycle of the step was prepared under the old count. Its place
is emptied as well, and its words past their read are counted again in the
flush cycle from the count of its write, which keeps ``evt[4]`` independent of
when a job is prepared.

Hits still queued in the lane FIFOs are then released under the new count
as usual, some of them as late releases. A hit stored before the step stays
in the store and can pair with later hits, which vote only crossings of their
own window. Every word issued after the step therefore comes from a hit
released under the new count and keeps the issue rule, the 45-cycle bound
included, also after a backward step. The dropped words are
lost with the frames of their crossings. After a backward step, a queued hit
waits at its lane head until the new count reaches its release cycle, and the
hits behind it on that lane are released late.

Word builders
-------------

Each port has a builder. In the cycle after the pick it reads the winning
place from its own copy and builds the word. The word has bit
``32 i + 8 s + p`` for slot i of the group, slope bin s and bin ``8 pg + p``.
A bin is set when the table's range of the hit for that crossing and either
left-right choice reaches it. The way and address follow the histogram's
mapping, ``way = 8 ((pg[2:1] + G) mod 2) + ((4 pg[0] + l + 2 G + 3 pg[2:1])
mod 8)`` and ``addr = {G, pg[2]}`` with ``G = t0g[5:1]``. The word is
registered and valid in the next cycle. A word whose mask is empty or whose
entry is uncorrectable takes its port for the cycle and is not issued.

The copy does not hold the entry itself. When the job is written, each of the
16 move points m of the entry (two ends of eight slope and left-right pairs)
is turned into the slot at which that end moves, ``max(0, (even ? 17 : 16) -
m)``, so that slot u = 2 g + i has moved when u is below it. The copy keeps
these 16 slot limits, the two end offsets of each pair, the base group, the
low way bits and ``pg[2:1]`` of both position groups, ``column[2:0]``, an edge
flag for columns 0 and 63, and the slots to vote, which are cleared when the
entry is uncorrectable. The builder compares the winner's slot group with the
limits through constant tables split at bit 2 of the group, so that no carry
chain lies in the path, and reads the columns inside each end, the reach of
each slope bin and the placement into the word's bins from small constant
tables as well. The word is valid when some slot, slope bin and column of the
word is reached.

Projection table
----------------

Each copy is two 512 x 72 memories holding entry bits 55:0 and 111:56, each
with check bits from ``secded64_check`` over ``{8'h00, half}``. Rows 128 to
511 are unused. Copy 0 is read for every released hit in its first cycle in
the read stage, and its output then stays until the next hit's read. The
association path and the own stage correct that word. Copy 1 is read for the
widenings. A widening in the read stage holds copy 1 until it moves on.

The read back reads copy 1 in the cycle after ``tbl_re`` and takes it from the
widenings, which do not start a read while a read back is pending. When a
widening already holds copy 1, the read back waits for it, and ``tbl_rdata``
can be late by the cycles the widening waits for a widening place. The
scrubber reads copy 0 only when neither the read stage nor the pair stage
holds a hit, and copy 1 only when no widening is in the read stage and the
fetch buffer was empty in the cycle before. These conditions come from registers, so that
the read address does not wait for the dispatch.

The scrub pointer ``{copy, address}`` is a triplicated register that walks
all 256 words, at most one read every third cycle. A corrected word is
re-encoded and written back to its copy when no bus write is in progress. The
write-back is dropped when the bus writes the same address in the cycle of
the scrub read or later before the write-back, because the bus data is newer.
A word that is uncorrectable is counted and left for the next table load.

A place whose entry is uncorrectable offers and wins its words as usual, and
none is issued. The hit is still paired and stored, so its partners vote.

Events
------

Every event gives one pulse, two cycles after the event at the earliest.
Events that can arrive faster than one per cycle (bits 0, 2, 3 and 4) wait in
a 12-bit counter per bit, which saturates at 4095. The other bits never wait,
so each is delayed by registers alone.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - Pair with at least one late crossing (one per pair)
   * - 1
     - Store overflow, hit not stored
   * - 2
     - Table word corrected in a released hit's lookup, a widening's lookup
       or a read back
   * - 3
     - Table word uncorrectable in a lookup, read back or scrub read
   * - 4
     - Vote word dropped at its read
   * - 5
     - Hit released
   * - 6
     - Late release
   * - 7
     - Scrub write-back

Protected state
---------------

The projection table carries SECDED and the scrub pointer is a ``tmr_reg``.
Every distributed RAM of the unit is kept in three copies that are written
together and voted bit by bit at the read (``ram_lut_tmr``):

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Words x bits
     - TRELLIS_DPR16X4 (three copies)
   * - Cell flags of the store
     - ``u_pair.g_bank[b].u_ctrl``, 16
     - 16 x 3
     - 48
   * - Stamp, cut and fine time of a place
     - ``u_data``, 32
     - 16 x 22
     - 576
   * - Window of a place
     - ``u_ring``, 32
     - 16 x 32
     - 768
   * - Open crossings of a place
     - ``u_open``, 32
     - 16 x 16
     - 384
   * - Place copies of the builders
     - ``g_build[p].u_build.g_bank[k].u_places``, 16
     - 16 x 149
     - 1,824

A flipped cell is outvoted until its word is written again. The open
crossings of a place are written back from the voted read whenever the
place gains a partner, and the cell flags whenever the sweep empties a place
of the cell, which also repairs the upset copy. A store place ages out
within 3072 crossings and a table place is rewritten by its next job, so two
upsets of one bit in different copies would have to fall within the life of
one word. The fetch buffer, the pending words and the
pick are registers that drain within a burst, so an upset there disturbs
only the hits in flight.

We chose the copies over SECDED for both memories. A 16-deep copy costs one
TRELLIS_DPR16X4 per four bits, which the synthesis count takes as two
LUT4-equivalents but which packs into six LUT places (four RAM LUTs and two
RAMW LUTs). The vote is one LUT4 per read bit and one logic level. A SECDED
decoder costs 2 to 5 LUT4 per data bit (the table's decoder takes 524 LUT4
for 112 bits) and needs an encoder on every write port and check bits in
the RAM.

.. list-table::
   :header-rows: 1

   * - Per unit
     - Store
     - Place copies
   * - Bits read per cycle
     - 2,288 (32 places of 70 bits, 16 cells of 3)
     - 2,384 (8 builders, 2 banks of 149 bits)
   * - Three copies
     - 1,184 more TRELLIS_DPR16X4 and 2,288 LUT4, about 4,700
       LUT4-equivalents or 9,400 LUT places
     - 1,216 more TRELLIS_DPR16X4 and 2,384 LUT4, about 4,800
       LUT4-equivalents or 9,700 LUT places
   * - SECDED
     - 32 place decoders of about 11,000 LUT4, 19 write encoders and 144
       TRELLIS_DPR16X4 of check bits, about 12,000 LUT places
     - 8 decoders of 149 bits (3,000 to 5,600 LUT4), 2 encoders (about 450)
       and 32 TRELLIS_DPR16X4 of check bits, 3,600 to 6,200 LUT places
   * - Levels added to the read
     - 1 against 5, in front of the place tests
     - 1 against about 6, between the copy read and the word register

For the store the copies are cheaper and shallower. For the place copies
SECDED would take fewer LUT places, but the builder reads its copy in the
cycle before the word is registered and reached 111.8 MHz alone against the
107 MHz clock (``runs/vote-build-21c6926.md``). The decoder cannot move into
another cycle without issuing every word one cycle later, which changes the
unit's ports.

The copy check (``flow/check_tmr.py --rams``, in ``make check-tmr``) counts
the TRELLIS_DPR16X4 of every copy in the netlist against the width and depth
of each ``ram_lut_tmr`` of the elaborated design.

Rules fixed here
----------------

- ``evt[0]`` counts pairs. The model counts them as ``late_pairs`` and the
  late crossings as ``late_pair_votes``.
- ``evt[4]`` counts dropped flags, the model's ``skipped_words``. A dropped
  word whose mask would have been empty is counted as well. The words that a
  step of the count empties from the table are not counted. The words of a job
  written in the cycle of the step that are past their read under the new
  count are counted.

Verification
------------

``tb/unit/vote/run.sh`` builds ``tb_vote_gen`` with Verilator and runs the
cases of ``tests/cases/vote/``, which ``vote_ref.py gen`` writes. For every
case ``vote_ref.py check`` runs ``TablePath`` on the released hits and
requires the same release cycles, the same table writes (cycle and place),
the same words (issue cycle, port, way, address, turn and mask) and event
counts equal to the model's counters. It also checks the association output
and entry and the read backs, and that every word is issued before its read,
outside the scan cycles of its way and on the port of its way. The two
lane-order cases must issue the same words, and the check must fail on a
model word with one flipped bit. The model does not follow read backs,
scrubbing, corrected table errors or late releases. The check runs it with
every entry whose last write carried a double error as an entry whose ranges
are all empty, so that those words take their ports and are not issued. A
hit with such an entry is expected at association with half 0 read as zero,
as in a read back.

Six directed cases place each hit by layer, column, stamp, fine time and
start. ``vote_ref.py gen`` runs every one of them through the model, prints
what it drove and fails when that no longer occurs.

- ``table_full``: twelve four-layer tracks at once. Every own and widening
  place is taken, the own stage and the widening fix stage wait, and a
  waiting job takes a place in the cycle after it is freed.
- ``port_race``: tracks over all eight position groups and two late pairs.
  Eight words are issued in one cycle, urgent words of higher places win
  over normal words of lower places, and place order decides among equals.
- ``drops``: a widening whose first group is past its read when it enters,
  then six tracks in position groups 2 and 6, whose words share ways (layer
  l in group 2 with layer l + 2 in group 6), until words wait past their
  read.
- ``edge_columns``: tracks at columns 0, 7, 8, 56 and 63 in every layer, with
  words of one and two position groups and of bins 0 and 63.
- ``empty_bad``: hits whose low position group is never reached, and an
  entry written with a double error that is used by an own place and a
  widening place.
- ``partners``: a hit with partners in all 18 places around it, six of which
  gain crossings and are written on six consecutive cycles, after pairs whose
  first hit had no partner.

``tb/unit/vote/jump.sh`` runs the ``background``, ``random`` and ``burst``
cases into a ``hist_plane`` and steps the count in mid traffic, forward and
back by one cycle (a slip), one, six, 100 and 300 crossings, and twice in
consecutive cycles. A hit queued after a step carries its start and stamp on
the new count. The histogram's issue-rule assertion and its refusals check
every word, and the run prints the range of the leads ``R - c``, which the
histogram bounds at 45. There is no
model of the words after a step. The RTL before the flush (5a494ef) stops on
the assertion in 9 of the 12 runs, and the top-level case ``jump_reload``
stops on it at the first of its two reloads.

All but ``empty_bad`` pass at 71ac0dd. In ``empty_bad`` the words and events
equal the model's, but the unit sends the uncorrectable entry to association
as stored, with the two injected bits, so the case is a known miss. Note that
the low-before-high rule of the pick never decides. The two position groups
of a place's head group always fall on different ports.

Results of this revision (parent c0cb744), with the design background and the
burst from ``model/dtt/generator.py``, superlayer 0. Words are those issued,
dropped are ``evt[4]``.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Hits
     - Words
     - Dropped
     - Result
   * - random
     - 170 tracks and 150 noise hits over 700 crossings, some late starts,
       a crowded cell
     - 751
     - 5,099
     - 149
     - pass
   * - background
     - design background, 1,000 crossings
     - 977
     - 4,815
     - 49
     - pass
   * - lane_order_a, lane_order_b
     - 40 tracks and noise, arriving 1 to 2 and 1 to 9 cycles before release
     - 220
     - 1,543
     - 15
     - pass, same words
   * - muon_last_slot
     - a muon at the last slot of its group, every hit at the front-end bound
     - 4
     - 32
     - 0
     - pass
   * - five_hits
     - five hits of one start, the last a drift-16 hit of a group's last slot
     - 5
     - 19
     - 4
     - pass
   * - burst
     - every lane full for 16 crossings
     - 64
     - 270
     - 409
     - pass
   * - widen, aging, late
     - widenings across the stamp wrap, neighbours 4096 and 8192 crossings
       apart, two hits arriving after their release cycle
     -
     -
     -
     - pass
   * - scrub, ecc
     - table load while scrubbing, bus write after a scrub read, single and
       double errors
     -
     -
     -
     - pass

At the design background 49 words are dropped against 4,815 issued. In the
burst the release lags its cycle ``E(S)`` by up to 46 cycles while the table
is full.

Resources and timing
--------------------

The unit is synthesised alone with ``flow/synth.sh vote_gen OUT -GSL=0`` and
placed and routed out of context with ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static --seed N --pre-pack
flow/ooc_clocks.py``. The figures are those of f88e0b8
(``runs/vote-prep-f88e0b8.md``).

.. list-table::
   :header-rows: 1

   * - Resource, one superlayer
     - f88e0b8
     - Budget
   * - LUT4 (logic)
     - 33,070
     -
   * - CCU2C (carry, two LUTs each)
     - 1,682
     -
   * - TRELLIS_DPR16X4 (distributed RAM, two LUTs each)
     - 3,600
     -
   * - LUT4-equivalents
     - 43,634
     - 5,000 (estimate 3,000)
   * - LUT places after packing (TRELLIS_COMB)
     - 59,894
     -
   * - Flip-flops
     - 8,773
     -
   * - DP16KD
     - 8 (table)
     - 8

.. list-table::
   :header-rows: 1

   * - Seed
     - Placed estimate (MHz)
     - Default router (MHz)
     - router2 (MHz)
   * - 1
     - 38.04
     - stopped after 60 minutes
     - 44.10
   * - 2
     - 40.16
     - stopped after 60 minutes
     - 48.38
   * - 3
     - 39.61
     - 51.44
     - 45.59

Every seed fails the target of 107 MHz, and every worst path is the pick
loop: a place's registered offer, one port's priority tree over 64 entries,
the win, and either the winning place's next offer or the port's pick
register. The loop has 16 or 17 cells and about 3.3 ns of logic, and routing
takes 83 to 87 % of it, because the unit fills 71 % of the device's LUT
places. No worst path runs through a table write or a RAM vote.
Placed alone, ``vote_select`` reached 62 to 64 MHz and ``vote_pair`` 84.65
and 83.54 MHz at a849741 (``runs/vote-gen-timing-a849741.md``).

Open points
-----------

- The unit misses 107 MHz by a factor of about 2.2 in the pick loop, whose
  routing spans the unit. Masking the won word at the next offer rather than
  in the offer register would take two or three cells out of it, but not the
  tree. A smaller unit or table, or a pick over two cycles, is needed, and the
  latter changes the schedule (a place that waits a cycle before offering its
  next group keeps only about 94.5 %).
- The unit is 8.7 times its budget of 5,000 LUT4-equivalents and 2.5 times
  revision 2. The pending words and pick take about 18,200 and the eight
  builders about 8,000, against estimates of 2,500 and 4,400, and the second
  and third RAM copies with their votes 8,771. A table of
  12 + 12 places keeps 95.31 % on seed 2, and one of 8 + 8 places 94.18 %
  (``runs/vote-path-capacity.md``).
- In the full-lane burst 409 words are dropped, and the release lags by up
  to 46 cycles while the table is full.
- A read back can be late by the cycles that a widening waits in the read
  stage for a widening place.
- Paths from the lane ports, such as the release's age comparison into the
  store rows and the window cut, are not timed out of context.
- The model does not follow table errors, read backs, scrubbing, late
  releases or the store sweep. A corrected table word is used in the same
  cycle, so only an uncorrectable one changes the words, and the check
  models it.
- The association output of a hit whose table entry is uncorrectable is
  not specified. The unit passes the stored word on, while a read back reads
  the half as zero (``empty_bad``).
