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
found for all partners at once in the pair stage, because every place of the
store keeps the crossings of its window that it has not voted yet. A fetch
buffer then hands the widenings to the builders one per cycle.
``model/dtt/votepath.py`` (``VotePath``) follows the unit cycle by cycle, and
the unit testbench compares the two word for word.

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
     - Pair stage: own crossings, the crossings each partner gains, store
       write, own job loaded into a free builder
   * - E + 3
     - Builder's first step (slot group, table correction, drift against the
       move points). The fetch buffer hands out the first widening, which
       reads its table entry from copy 1
   * - E + 4
     - Word mask, way and address. Association output. First widening
       loaded into a builder
   * - E + 5
     - First own word at the port
   * - E + 7
     - First word of the first widening at the port

The pair stage holds while the own job finds no builder, and a hit with
partners also holds until the fetch buffer is empty. The read and release
stages then hold with it, and the hits wait in the lane FIFOs.

Hit store and pairing
---------------------

The store has two places per cell (layer, column). It is kept in distributed
RAM as 16 banks, one per layer and column mod 4, 16 rows deep and indexed by
column / 4, so that the columns c - 1 to c + 1 of every layer fall into
different banks. Per cell it holds the valid flags and which place is newer,
and per place the stamp, the deadline cut, the fine time, the hit's window and
the crossings of that window that the hit has not voted yet (its open
crossings). The read stage tests all 32 places of the 16 banks in parallel,
and the pair stage reads the windows and open crossings of the same rows.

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
  widenings). These are A's open crossings within B's window, and B's window
  is then removed from A's open crossings. B starts with its window less its
  own crossings.
- B takes the first place of its cell that is not live for it, and the other
  place keeps its hit only if that one is live. When both are live, B still
  pairs but is not stored, and ``evt[1]`` counts it.

The place of the hit ahead is written at the edge at which the next hit's
tests are registered. The next hit therefore tests the hit ahead from the pair
stage's registers, and the place that the write empties is dead for it too,
because hits come in order of start. The open crossings are read in the pair
stage, after the write of the hit ahead, so they need no forwarding.

A background sweep empties every place whose stamp lies two quarters of the
crossing count behind ``bx``, in cycles with no hit in the read or pair stage.
Every row is visited many times a quarter at any rate the board sustains, so a
stored stamp never aliases across the 4096-crossing wrap. After a reset the
store is cleared for 16 cycles, during which no hit is released.

Widenings
---------

A hit that leaves the pair stage with partners loads the fetch buffer with
the open crossings, stamp and fine time of every place and a flag per partner
that gains crossings. The buffer hands out one widening per cycle, in order of
layer, column mod 4 and age (the older place of a cell first), while the next
hits pair. A widening whose builder is free and which finds the queue empty
reads its table entry from copy 1 in the cycle it is handed out, and otherwise
it waits in a 16-deep queue. The buffer hands out nothing while the queue is
full.

A partner that gains no crossing costs no cycle. A hit with partners leaves
the pair stage only when the buffer is empty at the start of the cycle, so
that the buffer holds one hit at a time.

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
  hit its partners in order of layer, then column mod 4, then the older hit
  of a cell first.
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
copy 0 only when neither the read stage nor the pair stage holds a hit, and
copy 1 only when no widening waits, the queue is empty and the fetch buffer
was empty in the cycle before. These conditions come from registers, so that
the read address does not wait for the dispatch.

The scrub pointer ``{copy, address}`` is a triplicated register that walks
all 256 words, at most one read every third cycle. A corrected word is
re-encoded and written back to its copy when no bus write is in progress. The
write-back is dropped when the bus writes the same address in the cycle of
the scrub read or later before the write-back, because the bus data is newer.
A word that is uncorrectable is counted and left for the next table load.

A job whose entry is uncorrectable steps as usual and hands over no word. The
hit is still paired and stored, so its partners vote.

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

The scrub pointer is a ``tmr_reg``. The store, the fetch buffer, the queues
and the builders are pipeline state. A place ages out within 3072 crossings,
and the queues and builders drain within a burst, so an upset there disturbs
only the hits in flight.

The store has no SECDED. Its 735 distributed-RAM cells (windows, open
crossings, stamps, cuts, fine times and cell flags) are read by all 32 place
tests in the cycle of the read, so a check needs a decoder per place on an
86-bit word and an encoder on each of the up to 19 place writes of a cycle.
The unit's own decoder for the table's two 56-bit halves takes 524 LUT4, so
the decoders alone would take about 13,000 LUT4 and add five logic levels in
front of the place tests, which the cycle does not have. The fetch buffer and
the queues are registers and distributed RAM that drain within a burst.

Rules fixed here
----------------

- ``evt[0]`` counts pairs. The model counts them as ``late_pairs`` and the
  late crossings as ``late_pair_votes``.
- ``evt[4]`` counts steps, so it can exceed the words that would have
  reached the histogram.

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

Results of this revision (parent b1a0554), with the design background and the
burst from ``model/dtt/generator.py``, superlayer 0. Words are those handed
over, skipped are ``evt[4]``.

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
     - 2,798
     - 2,660
     - pass
   * - background
     - design background, 1,000 crossings
     - 977
     - 4,231
     - 690
     - pass
   * - lane_order_a, lane_order_b
     - 40 tracks and noise, arriving 1 to 2 and 1 to 9 cycles before release
     - 220
     - 1,512
     - 47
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
     - 15
     - 10
     - pass
   * - burst
     - every lane full for 16 crossings
     - 64
     - 128
     - 562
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

At the design background 690 of 4,921 word steps (14.0 %) are skipped. In the
burst the release lags its cycle ``E(S)`` by up to 73 cycles.

Resources and timing
--------------------

The unit was synthesised alone with ``flow/synth.sh vote_gen OUT -GSL=0`` and
placed and routed out of context with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static --seed N --pre-pack flow/ooc_clocks.py``, on this revision (parent
b1a0554). The first version's figures are those of its last run.

.. list-table::
   :header-rows: 1

   * - Resource, one superlayer
     - First version
     - This unit
     - Budget
   * - LUT4 (logic)
     - 11,660
     - 12,272
     -
   * - CCU2C (carry, two LUTs each)
     - 1,818
     - 1,698
     -
   * - TRELLIS_DPR16X4 (distributed RAM, two LUTs each)
     - 600
     - 735
     -
   * - LUT4-equivalents
     - 16,496
     - 17,138
     - 5,000 (estimate 3,000)
   * - Flip-flops
     - 4,896
     - 5,999
     -
   * - DP16KD
     - 11
     - 8 (table)
     - 8

Synthesised alone, the parts come to 9,912 LUT4-equivalents for the store,
pairing and fetch buffer (``vote_pair``, 1,440 of them distributed RAM), 910
for each builder (3,640 for four), 1,396 for the table and scrubber, and
2,190 for the rest (release, association and job entry correction, the
widening queue, job selection and the event counters).

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax (MHz, target 107)
     - Critical path
   * - 1
     - 71.2, fails
     - the fetch buffer's priority pick through the select of the widening
       into the queue
   * - 2
     - 62.1, fails
     - windows of the partner places through the union of B's own crossings,
       the rotation into the job and the one-group test into a builder

Routing takes 70 to 80 % of both paths. The block RAM's clock-to-output delay
of 4.1 to 4.3 ns leaves about four logic levels behind every table read, so
each table word goes into a register straight after its syndrome.

Open points
-----------

- The unit misses 107 MHz by a factor of 1.5 to 1.7. The own job's first
  step at E + 3 needs its slot groups at the end of the pair stage, which puts
  the store read, the union over 32 places and the rotation into the job in
  one cycle. The fetch buffer's pick and select take a second cycle of
  similar depth. Both are the price of the first word at E + 5 and the first
  widening word at E + 7.
- The unit is 3.4 times its budget of 5,000 LUT4-equivalents. The per-place
  logic of the pair stage (the union of windows, the new crossings of every
  partner, the write of the open crossings and the fetch buffer's select)
  comes to an estimated 3,000 of the store's 9,912 by count of its terms,
  and the 32 place tests with their carries to most of the rest. A table that holds bin masks per drift crossing
  would remove most of the builders' logic, but changes the table format and
  the register bus.
- At the design background 690 of 4,921 word steps (14.0 %) are skipped,
  mostly words of widenings, whose first word comes at E + 7 at the earliest
  while the oldest group of a pair can close at E + 5. The model's efficiency
  has to be measured again with ``VotePath``.
- In the full-lane burst 562 of 690 steps are skipped, and the release lags
  by up to 73 cycles.
- A read back can be late by the cycles that a waiting widening holds copy 1.
- The store has no SECDED (see Protected state).
- Paths from the lane ports, such as the release's age comparison into the
  store rows and the window cut, are not timed out of context.
- The model does not follow table errors, read backs, late releases or the
  store sweep. A corrected table word is used in the same cycle, so only an
  uncorrectable one changes the words.
