Vote generator
==============

One vote generator serves each superlayer on ``clk_proc``. It takes the hits
of the superlayer's eight lanes in order of start, pairs each hit with the
live hits of the store, and turns the crossings that a hit gains into 64-bit
histogram words through the projection table. Four word builders hand up to
four words per cycle to the histogram, which never holds them back. Every
released hit also goes to association with its table entry.

A hit's own words are built by the builder that takes the hit from the pair
stage. The crossings that a new pair adds to an older partner (a widening) are
found one partner per cycle from a store indexed by release number, and go to
a builder of their own. ``model/dtt/votepath.py`` (``VotePath``) follows the
unit cycle by cycle, and the unit testbench compares the two word for word.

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
   * - ``vote_valid[3:0]``, ``vote[3:0]``
     - out
     - Four word ports (``N_VPORT``), one word each per cycle, no ready.
       ``vote_t`` is ``{way[3:0], addr[5:0], turn, mask[63:0]}``.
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

``bx`` and ``ph`` give the release and cutoff cycles and age the store.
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
     - Pair stage: own crossings, store write, own job loaded into a free
       builder, first partner fetched (F0)
   * - E + 3
     - Builder's first step (slot group, table correction, drift against the
       move points), widened crossings of the first partner found (F1),
       its table entry read from copy 1
   * - E + 4
     - Word mask, way and address. Association output. First widening
       loaded into a builder
   * - E + 5
     - First own word at the port
   * - E + 7
     - First word of the first widening at the port

The pair stage holds while the own job finds no builder or the bundle queue is
full. The read and release stages then hold with it, and the hits wait in the
lane FIFOs.

Hit store and pairing
---------------------

The store has two places per cell (layer, column). It is kept in distributed
RAM as 16 banks, one per layer and column mod 4, 16 rows deep and indexed by
column / 4, so that the columns c - 1 to c + 1 of every layer fall into
different banks. Per cell it holds the valid flags and which place is newer,
and per place the stamp, the deadline cut, the release number and the hit's
window. The read stage tests all 32 places of the 16 banks in parallel.

A hit's window is the set of crossings ``[max(T - 15, m), T]``, where m is the
first even crossing with ``S <= m + 20``. It is kept as a ring of 32 bits
indexed by ``t0 mod 32``. The rules are:

- A stored hit A is live for a new hit B when ``S_B <= T_A + 20``.
- A and B are partners when A is live, the layers differ, the columns differ
  by at most 1 and ``|T_A - T_B| <= 15``.
- The pair votes crossing t0 when t0 lies in both windows, which is
  ``max(S_A, S_B) <= (t0 & ~1) + 20`` over the range
  ``[max(T_A, T_B) - 15, min(T_A, T_B)]``. The other crossings of the range
  are late pair votes. ``evt[0]`` counts pairs with at least one.
- B's own crossings are the union of its pairs. A pair adds to A only the
  crossings that A has not voted yet (its own crossings and earlier
  widenings).
- B takes the first place of its cell that is not live for it, and the other
  place keeps its hit only if that one is live. When both are live, B still
  pairs but is not stored, and ``evt[1]`` counts it.

The place of the hit ahead is written at the edge at which the next hit's
tests are registered. The next hit therefore tests the hit ahead from the pair
stage's registers, and the place that the write empties is dead for it too,
because hits come in order of start.

A background sweep empties every place whose stamp lies two quarters of the
crossing count behind ``bx``, in cycles with no hit in the read or pair stage.
Every row is visited many times a quarter at any rate the board sustains, so a
stored stamp never aliases across the 4096-crossing wrap. After a reset the
store is cleared for 16 cycles, during which no hit is released.

Widenings
---------

A hit that leaves the pair stage with partners writes a bundle (its partner
places with their release numbers and stamp distances) into a 16-deep queue.
The oldest bundle is fetched one partner per cycle. A bundle that finds the
queue and the fetch idle is fetched at once.

Each hit's own record ``{fine, window, own crossings}`` is written when it
leaves the pair stage, at its release number (7 bits, 128 hits). The crossings
that its widenings add are kept apart, with a flag per release number that
the own write clears, so that the two memories never share a write port.
Release numbers cannot alias, because every partner was released less than
about 88 hits before its newer partner.

F0 reads the partner's record and widened crossings. F1 finds the crossings
``window_A & window_B`` that A has not voted, writes them back, and queues
the widening when there are any. A fetch of the partner that the fetch before
wrote takes that write from a register.

Jobs and word builders
----------------------

A builder takes one job, a hit with the crossings it still has to vote, and
makes one step per cycle. A step is one slot group and one position group of
the columns c - 1 to c + 1 (one or two position groups). The slot groups are
walked oldest first, and within a group the lower position group first.

Jobs are given out as follows:

- The own job of the pair stage's hit takes the lowest free builder, unless
  only one builder is free and a widening waits for it.
- A widening reads its table entry from copy 1 when a builder is free, and
  loads in the first later cycle without an own job.
- Widenings are queued in order of release of the new hit, and within one
  hit its partners in order of layer, then column, then the older hit of a
  cell first.
- A builder with one step left counts as free, so that it takes the next job
  in the cycle of its last step.

The word of a step has bit ``32 i + 8 s + p`` for slot i of the group, slope
bin s and bin ``8 pg + p``. A bin is set when the table's range of the hit for
that crossing and either left-right choice reaches it. A step whose word is
empty hands nothing over. The way and address follow the histogram's mapping,
``way = 8 ((pg[2:1] + G) mod 2) + ((4 pg[0] + l + 2 G + 3 pg[2:1]) mod 8)``
and ``addr = {G, pg[2]}`` with ``G = t0g[5:1]``.

Cutoff
------

A step in cycle n hands its word over in n + 2. A word of the group with
first crossing t0g may be handed over only in a cycle ``h <= 2 t0g + 57``.
Before each step the builder drops every group of the job that is past its
cutoff and counts its steps as skipped words (``evt[4]``), then steps to the
oldest open group in the same cycle. A skip therefore costs no cycle, and the
builder goes on with words that can still be used. A skipped step whose word
would have been empty is counted as well.

Projection table
----------------

Each copy is two 512 x 72 memories holding entry bits 55:0 and 111:56, each
with check bits from ``secded64_check`` over ``{8'h00, half}``. Rows 128 to
511 are unused. Copy 0 is read for every released hit in its first cycle in
the read stage, and its output then stays until the next hit's read. The
association path and the own job correct that word. Copy 1 is read for the
widenings. A widening that waits for its builder holds copy 1.

The read back reads copy 1 in the cycle after ``tbl_re`` and takes it from the
widenings, which do not start a read while a read back is pending. When a
widening already holds copy 1, the read back waits for it, and ``tbl_rdata``
can be late by the cycles the widening waits for a builder. The scrubber reads
a copy only in a cycle in which no lookup needs it.

The scrub pointer ``{copy, address}`` is a triplicated register that walks
all 256 words, at most one read every third cycle. A corrected word is
re-encoded and written back to its copy when no bus write is in progress. The
write-back is dropped when the bus writes the same address in the cycle of
the scrub read or later before the write-back, because the bus data is newer.
A word that is uncorrectable is counted and left for the next table load.

A job whose entry is uncorrectable builds no words. The hit is still paired
and stored, so its partners vote.

Events
------

Every event gives one pulse, two cycles after the event at the earliest.
Events that arrive faster than one per cycle wait in a 12-bit counter per
bit, which saturates at 4095.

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
     - Vote word skipped at the cutoff
   * - 5
     - Hit released
   * - 6
     - Late release
   * - 7
     - Scrub write-back

Protected state
---------------

The scrub pointer is a ``tmr_reg``. The store, the records, the queues and the
builders are pipeline state. A place ages out within 3072 crossings, and the
queues and builders drain within a burst, so an upset there disturbs only the
hits in flight.

Rules fixed here
----------------

- ``evt[0]`` counts pairs. The model counts them as ``late_pairs`` and the
  late crossings as ``late_pair_votes``.
- ``evt[4]`` counts steps, so it can exceed the words that would have
  reached the histogram.
- A hit whose start lies more than 84 crossings after its stamp is stored as
  if it lay 84 after. Such a hit pairs with nothing.

Verification
------------

``tb/unit/vote/run.sh`` builds ``tb_vote_gen`` with Verilator and runs the
cases of ``tests/cases/vote/``, which ``vote_ref.py gen`` writes. For every
case ``vote_ref.py check`` runs ``VotePath`` on the released hits and
requires the same release cycles, the same words on the same ports in the same
cycles, and event counts equal to the model's counters. It also checks the
association output and entry, the read backs and the cutoff of every word.
The two lane-order cases must hand over the same words, and the check must
fail on a model word with one flipped bit.

Results at commit e7a1808 (design background and burst from
``model/dtt/generator.py``, superlayer 0). Words are those handed over,
skipped are ``evt[4]``.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Hits
     - Words
     - Skipped
     - Result
   * - random
     - 170 tracks and 150 noise hits over 700 crossings, some late starts,
       a crowded cell
     - 751
     - 2,859
     - 2,587
     - pass
   * - background
     - design background, 1,000 crossings
     - 977
     - 4,215
     - 707
     - pass
   * - lane_order_a, lane_order_b
     - 40 tracks and noise, arriving 1 to 2 and 1 to 9 cycles before release
     - 220
     - 1,509
     - 50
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
     - 14
     - 10
     - pass
   * - burst
     - every lane full for 16 crossings
     - 64
     - 139
     - 551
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

Resources and timing
--------------------

The unit was synthesised alone with ``flow/synth.sh vote_gen OUT -GSL=0`` and
placed and routed out of context with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static --seed N --pre-pack flow/ooc_clocks.py``, at commit e7a1808. The
previous generator's figures are those of its last run.

.. list-table::
   :header-rows: 1

   * - Resource, one superlayer
     - Previous unit
     - This unit
     - Budget
   * - LUT4 (logic)
     - 16,516
     - 11,660
     -
   * - CCU2C (carry, two LUTs each)
     - 1,649
     - 1,818
     -
   * - TRELLIS_DPR16X4 (distributed RAM, two LUTs each)
     - 546
     - 600
     -
   * - LUT4-equivalents
     - 20,906
     - 16,496
     - 5,000 (estimate 3,000)
   * - Flip-flops
     - 10,250
     - 4,896
     -
   * - DP16KD
     - 12
     - 11 (8 table, 2 records, 1 widened crossings)
     - 8

Synthesised alone, the parts come to 5,725 LUT4-equivalents for the store
and pairing (``vote_pair``, 928 of them distributed RAM), 1,051 for each
builder (4,204 for four), 1,360 for the table and scrubber, and 5,207 for the
rest (release, association and job entry correction, bundle and widening
queues, the widening fetch and the event counters).

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax (MHz, target 107)
     - Critical path
   * - 1
     - 46.5, fails
     - first partner of the bundle through its release number into the read
       address of the widened-crossings memory
   * - 2
     - 45.9, fails
     - the same path

The path runs from the bundle registers (or the pair stage's registers for a
bundle that goes straight to the fetch) through the canonical reorder of the
32 places, the priority pick and the select of the release number. Its
logic is about a third of the delay and the rest is routing.

Open points
-----------

- The unit is 3.3 times its budget of 5,000 LUT4-equivalents. The 32 places
  tested in parallel (a hit uses 20 of them), the per-builder comparisons of
  the drift crossing with the table's move points, and two entry correctors
  are the largest items. A table that holds bin masks per drift crossing
  would remove most of the builders' logic, but changes the table format and
  the register bus.
- The unit misses 107 MHz by a factor of 2.3. The widening fetch picks a
  partner and reads its record in the cycle it leaves the pair stage, which
  the no-skip case of a muon at its group's last slot needs. Reading copy 1
  for the first partner in that cycle, and picking one cycle later, would
  keep the widening's first word at E + 7 with a registered pick.
- At the design background 707 of 4,922 word steps (14 %) are skipped,
  mostly words of widenings, whose first word comes at E + 7 at the earliest
  while the oldest group of a pair can close at E + 5. The model's efficiency
  has to be measured again with ``VotePath``.
- In the full-lane burst 551 of 690 steps are skipped, and the release lags
  by up to 102 cycles, because the 64 hits need 221 pair tests and each
  partner costs one fetch cycle.
- A read back can be late by the cycles that a waiting widening holds copy 1.
- Neither the store nor the record memories carry SECDED. Both are pipeline
  state that the traffic rewrites.
- The model does not follow table errors, read backs, late releases or the
  store sweep. A corrected table word is used in the same cycle, so only an
  uncorrectable one changes the words.
