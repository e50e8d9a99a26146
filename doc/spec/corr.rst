Correlator and output framer
============================

The correlator takes the fitted segments of both superlayers as the segment
finder delivers them, drops ghosts, matches the superlayers and ranks the
primitives, and hands one 96-bit frame per crossing to the output framer. The
framer carries the frames from ``clk_proc`` into the 120 MHz right link clock,
checks each frame's crossing against the link side's own count and drives the
eight output lanes and the forwarded clock through ODDRX2F cells.

Both units run on a fixed schedule. Nothing in them waits on a handshake, so
the latency is the same for every crossing.

Schedule
--------

We count 80 MHz cycles as C = 2 bx + ph. The segment finder delivers the
result of candidate idx = 2 i + rank of the group with scan start
s = 2 t0g + 60 in cycle s + 29 + idx, so rank r of crossing T arrives in cycle
2 T + 89 + r. The correlator decodes this schedule from ``bx`` and ``ph`` alone.

.. list-table::
   :header-rows: 1

   * - Step for crossing T
     - bx, phase
     - Cycle
   * - Rank 0 of both superlayers taken
     - T + 44, 1
     - 2 T + 89
   * - Rank 1 of both superlayers taken
     - T + 45, 0
     - 2 T + 90
   * - Best two of T chosen
     - T + 46, 0
     - 2 T + 92
   * - Frame of T valid at the framer (``frame_valid``)
     - T + 46, 1
     - 2 T + 93 = 2 (T + 48) - 3
   * - Frame of T chosen on the link side
     - framer ``bx_link`` = T + 48, ``ph_link`` = 0
     - last link cycle before 2 T + 96
   * - First bit of T at the pins
     - T + 48, 0, on the crossing edge
     - 2 T + 96

Slot i of a group is complete in cycle s + 30 + 2 i, and its frame must reach
the framer in cycle s + 33 + 2 i. Ghosts, matching and ranking therefore take
three cycles after rank 1:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Ghost store
     - Matching and ranking
   * - 2 T + 89
     - rank 0 registered
     - rank 0 into the multipliers
   * - 2 T + 90
     - rank 0 compared with the 16 crossings before, rank 1 registered
     - rank 1 into the multipliers
   * - 2 T + 91
     - rank 1 compared with the 16 crossings before and rank 0, both flags
       registered, crossing T written into the store
     - pair sums, match window, ranking compares, candidate fields
   * - 2 T + 92
     -
     - greedy assignment, choice of the best two registered
   * - 2 T + 93
     -
     - primitives selected, ``frame_valid``, FIFO write at the end of the
       cycle

The framer's ``bx_link`` and ``ph_link`` inputs count link cycles so that
``ph_link`` 0 is the last link cycle before the crossing edge at the pins,
because the ODDRX2F sends a nibble one link cycle after it takes it. The top
level derives them from the control block's ``bx_link``, which lags the
crossing edge by five link cycles, by adding two crossings. The derivation is
in the latency table of the control section.

A third input, ``bx_valid``, is low from a reset of the right link clock until
``bx_link`` has aligned to the processing count for the first time. In that
time ``bx_link`` counts from zero, so no frame leaves at all: the lanes and the
forwarded clock stay low, and a discarded frame is not counted. The choice is
taken in phase 0, so a frame is never cut. A processing reset leaves
``bx_valid`` high, because ``bx_link`` then keeps its own correct count while
the processing side is quiet.

From the FIFO write (the clock edge that starts crossing T + 47) to the first
bit at the pins the framer takes 25 ns, three link cycles. The write pointer
passes its two synchroniser stages in two link edges, so the frame is at the
head in the cycle in which it is chosen, with no link cycle to spare. This
holds when ``clk_proc`` and ``sclk_r`` rise together within a few nanoseconds,
as they do when both come from the right PLL.

Segment input
-------------

Each superlayer port takes at most one segment per cycle, and a segment is
taken only in its own cycle, when ``{t0, rank}`` equals C - 89. A later one is
counted as not ready (event 1) and an earlier one as early (event 6), and
neither is used. The difference is taken modulo 8192, so a segment up to 2,048
crossings off is classified correctly.

During ``rst`` the ports take nothing. A segment in the first cycle after
reset is taken normally.

Ghost cancellation
------------------

A segment X is dropped when another segment Y of the same superlayer from 16
crossings before X up to X's own crossing shares at least three hits and is
better. Y is better with more hits, or as many and a lower chi2, or equal in
both and an earlier crossing, or the same crossing and rank 0. A segment has 3
or 4 hits, so ``hits[2]`` alone orders the hit counts.

Each superlayer has a ring of 16 crossings with two entries each, at slot
T mod 16. An entry keeps its order key ``{hits[2], ~chi2}``, the four hit
identities and a valid flag. Position and slope are not stored. Every entry
of the ring is compared with every arrival:

- Rank 0 of T is compared in cycle 2 T + 90 with the ring, which then holds
  crossings T - 16 to T - 1, and waits in an entry of its own.
- Rank 1 is compared in cycle 2 T + 91 with the ring and with rank 0. A
  better rank 1 drops rank 0, and a better rank 0 drops rank 1.
- At the end of that cycle both entries of T are written into slot T mod 16,
  over crossing T - 16, and the two flags of T are registered.

Every slot is written once per crossing, valid or not, so the ring needs no
window logic and no clearing. A later crossing is never in the window, so only
rank 0 of the open crossing can be dropped by a later arrival, and the ring
holds no drop flags. A segment that is itself dropped still drops others.

The order compare of an entry is the carry out of ``{order, 1}`` +
``{~arrival order, 1}``, one 18-bit chain. It includes equal keys, because a
stored entry is always from an earlier crossing or rank 0 of the same one, and
wins the tie. The identities are held in flip-flops and compared as 18-bit
words, valid bit included. Bit 16 of a missing hit is stored as 0 and compared
as 1, so a missing hit equals nothing. The identity compare is cut by ``keep``
attributes into 2-bit compares and 4-input ANDs. Without them abc9 builds it
from LUT5 and LUT6 cells (PFUMX and L6MUX21) and needs 2.4 times as many
LUT4.

When ``bx`` does not step by one from one crossing to the next, as after a
reload of the counter, the ring and the waiting rank 0 are cleared, because
the ring holds crossings by position.

Matching and ranking
--------------------

Pair p = 2a + b joins superlayer-0 rank a with superlayer-1 rank b. The pair
terms ``(tan0 + tan1) * 5730`` and ``(x1 - x0) * 5856`` are formed from
products of single segments, ``tan * 5730`` and ``x_ref * 5856``, which are
exact, so each segment enters the multipliers in the cycle it arrives and
rank 1 needs no stage in front of them. One segment per superlayer arrives in
a cycle, so 4 multipliers serve both ranks. In the next cycle the pair sums, the
match window, the ranking compares and the fields of the four pairs and four
single segments are formed and registered, none of which depends on the
ghost flags. The last cycle applies the flags: the greedy assignment, the best
two of the eight candidates (four pairs, four single segments) and a register
of the choice. The two primitives are selected from the registered candidates
in the cycle of ``frame_valid``, which keeps the multiplexer out of the
longest path, so the frame is not a register of its own.

The residual ``(x1 - x0) - (((tan0 + tan1) * 5730) >> 10)`` fits in 18 bits.
A residual inside the 12-bit window is within 4096 of zero, so the upper six
bits select the edge and each edge is a 12-bit carry.

A segment has 3 or 4 hits, so a pair (6 to 8 hits) always ranks before a
single segment. Candidates that share a segment never exist together, so
only 8 compares remain: pair 0 with pair 3, pair 1 with pair 2, and the six
pairs of single segments. Equal keys go to the lower candidate, which gives
the order of the key below.

.. list-table:: Ranking key, lower ranks first
   :header-rows: 1

   * - Bits
     - Field
   * - 23:20
     - inverted hit count (sum of both segments when matched)
   * - 19:4
     - chi2 of the segment, the larger of both when matched
   * - 3:2
     - 0 matched, 1 superlayer 0 alone, 2 superlayer 1 alone
   * - 1
     - superlayer-0 rank
   * - 0
     - superlayer-1 rank

Output framer
-------------

A frame enters the FIFO only while the output is enabled (control's
``out_enable``: the crossing counter is loaded and every lane in LANE_MASK
agrees), which the top level applies to ``frame_valid``. Before the load
``bx`` runs from zero or freely, and frames from that time would reach the
framer with a t0 unrelated to ``bx_link``. The correlator also writes no
frame for the two crossings after ``bx`` fails to step by one, because their
segments were taken under the old count. While no frame is written, the
framer sends the empty frame of its own crossing and counts nothing, so once
the output is enabled event 1 counts exactly one frame per crossing.

The frame FIFO holds 8 frames in three voted copies of distributed RAM
(``ram_lut_tmr``), written on ``clk_proc`` and read asynchronously on
``sclk``. Its binary and Gray pointers are ``tmr_reg`` instances, and each
pointer crosses through two triplicated synchroniser stages. Each side is reset by its own domain's reset
or by the other's, asserted at once and released on its own clock through
``dc_reset_sync``, as in ``link_fifo``. A processing reset therefore empties
the link side as well, and a right link reset the processing side, so neither
side reads the other's pointer jumping back to zero. While its side is in
reset the FIFO reads as full to the writer and empty to the reader. A write
into a full FIFO is dropped. One frame per crossing against one read per
crossing keeps the FIFO at one or two frames.

A flipped cell of the FIFO is outvoted until its entry is written again. We
chose copies over SECDED because the head goes straight to the serialisers in
phase 0, where a decoder would add three to five levels at 120 MHz, and
because it costs less. One 8 x 96 memory synthesised alone at f66f4ab takes
48 LUT4-equivalents plain, 240 with three copies and 495 with SECDED (8 check
bits, encoder and decoder). In the framer the copies add 48 DPR16X4 and 50
LUT4.

In phase 0 of every crossing the framer compares the head frame's t0 with
``bx_link - 48``:

- equal, the frame is sent and popped (event 1),
- older (difference 1 to 2047), or newer by 5 to 2048, the frame is popped
  and counted (event 0) and the empty frame is sent,
- newer by 1 to 4, or no frame, the empty frame (t0 = ``bx_link - 48``, valid
  00, everything else zero) is sent.

A frame is newer than its crossing by one at most in normal operation. One
that is further ahead cannot come from the running count, so it is dropped at
once rather than held, which would stop every frame behind it until its
crossing came round. In phases 1 and 2 a head that would be dropped is also
popped and counted, so a backlog drains at up to three frames per crossing.
The t0 of every FIFO entry is also kept in registers beside the FIFO and
compared one cycle ahead with the next cycle's target (``bx_link - 47`` in
every phase), which keeps the compare out of the pop path.

Lane j sends frame bits ``12j + 11 : 12j``, nibble p in phase p, most
significant bit on D0. The clock lane sends 1111, 1100 and 0000, high for the
first six bit times. While ``rst_link`` is asserted the ODDRX2F cells are held
in reset and every pin is low.

Events
------

Every event bit is a one-cycle pulse. Two events of one kind in the same
cycle give one pulse, so a count can be low by the cases noted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bit
     - Event
     - Pulses
   * - correlator
     - 0
     - ghost dropped
     - per crossing and rank, both superlayers together
   * - correlator
     - 1
     - segment after its cycle (not ready)
     - per cycle, both superlayers together
   * - correlator
     - 2
     - primitive beyond the best two
     - exact, up to two per crossing
   * - correlator
     - 3
     - superlayer match
     - exact, up to two per crossing
   * - correlator
     - 4, 5, 7
     - not used, always zero
     -
   * - correlator
     - 6
     - segment before its cycle (early)
     - per cycle, both superlayers together
   * - framer
     - 0
     - frame crossing mismatch (stale frame, or one more than four crossings
       ahead, discarded while ``bx_link`` is aligned)
     - per discarded frame
   * - framer
     - 1
     - frame sent
     - per crossing

Reset
-----

``rst`` clears the ghost store, the ghost flags and the event outputs.
Segments taken before the end of the reset are lost. The processing reset
also unloads the crossing counter and disables the output, so no frame is
written until the output is enabled again, and the framer sends empty frames
meanwhile. ``rst_tmr`` is not used, because the correlator holds no protected
state. Everything in it is refilled within 17 crossings.

The correlator holds no RAM, because its segments leave three cycles after
they arrive. Events 4, 5 and 7 therefore stay zero, and an injection into RAM
class 4 (``ecc_inject``) has no target.

Rules added to the specification
--------------------------------

The specification leaves these points open. The model must follow them to
stay bit-exact.

- A segment that is itself dropped still drops others. Ghost decisions do not
  chain.
- A primitive from superlayer 1 alone carries that segment's own x_ref.
- Primitives are ranked on the 16-bit chi2 in u^2, not on the 8-bit field.
- Every segment has 3 or 4 hits, as the fit keeps only 3- and 4-layer
  combinations. The ghost order reads only ``hits[2]`` and the ranking puts
  every pair before every single segment, so other hit counts are not ordered
  as in the model.
- Rank r of crossing T arrives in cycle 2 T + 89 + r exactly, and the
  correlator drops a segment in any other cycle.
- The ghost window of a segment ends at its own crossing and takes both ranks
  of it, so the two ranks of one crossing can drop each other.

Resources and timing
--------------------

Each unit was synthesised alone with the project flow (yosys 0.69,
``read_slang`` and ``synth_ecp5``) and placed and routed alone with
nextpnr-ecp5, with the clock targets of ``flow/ooc_clocks.py`` (107 MHz for
``clk`` and ``clk_proc``, 160 MHz for ``sclk``)::

  flow/synth.sh correlator build/corr/synth
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json build/corr/synth/correlator.json --placer static --seed 1 \
    --pre-pack flow/ooc_clocks.py
  flow/synth.sh out_framer build/corr/synth_framer

LUT4-equivalents count a CCU2C and a TRELLIS_DPR16X4 as two LUT4 each.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 + CCU2C + DPR16X4
     - LUT4-equivalents
     - FF
     - EBR
     - Multipliers
   * - correlator
     - 4,199 + 1,041 + 0
     - 6,281
     - 6,914
     - 0
     - 4
   * - out_framer
     - 383 + 60 + 72
     - 647
     - 291
     - 0
     - 0

The framer also holds 9 ODDRX2F. nextpnr places an ODDRX2F only next to a
pad, so the framer was timed with ``sim/ecp5/ODDRX2F.v`` read in place of the
black box (``read_slang sim/ecp5/ODDRX2F.v rtl/dtt_pkg.sv
rtl/common/tmr_reg.sv rtl/common/dc_sync_tmr.sv rtl/common/ram_lut.sv
rtl/corr/frame_fifo.sv rtl/corr/out_framer.sv --top out_framer``), and its
serialiser input then ends at a fabric flip-flop. The framer's figures are
from f66f4ab, with the three copies of the FIFO.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - correlator
     - ``clk``
     - 107 MHz
     - 119.9 MHz
     - 113.9 MHz
     - not run
   * - out_framer
     - ``clk_proc``
     - 107 MHz
     - 143.4 MHz
     - 168.9 MHz
     - not run
   * - out_framer
     - ``sclk``
     - 160 MHz
     - 166.5 MHz
     - 168.1 MHz
     - not run

The correlator's worst path on both seeds runs from the registered arrival of
a ghost store through the identity compare, the vote and the order chain into
the ghost flags. With the primitive multiplexer in front of a frame register,
the path from the ghost flags through the greedy assignment and the best two
reached 105.7 MHz on seed 1, which is why the choice is registered and the
primitives are selected in the next cycle.

The framer's worst ``clk_proc`` path on seed 1 runs from the voted write
pointer through the full flag into the write enable, which drives 72 DPR16X4
and the t0 registers (6.98 ns, 5.5 ns of it routing).

The sub-blocks were synthesised with the corr sources alone and their own
top (``read_slang rtl/dtt_pkg.sv rtl/corr/corr_ghost.sv rtl/corr/corr_match.sv
rtl/corr/correlator.sv --top corr_ghost``, then ``synth_ecp5``). The arrival
check, the jump detection and the events take the rest, about 40
LUT4-equivalents and 34 flip-flops.

.. list-table:: Correlator by sub-block
   :header-rows: 1

   * - Block
     - LUT4
     - CCU2C
     - LUT4-equivalents
     - FF
   * - ``corr_ghost``, one superlayer
     - 1,759
     - 297
     - 2,353
     - 3,086
   * - ``corr_match``
     - 706
     - 414
     - 1,534
     - 708
   * - correlator
     - 4,199
     - 1,041
     - 6,281
     - 6,914

Both units together take 6,782 LUT4-equivalents and 7,205 flip-flops,
against the plan's ceiling of 3,500 and its estimate of 3,000. The gap is the
ghost rule. Each superlayer must compare one arrival with 33 stored segments
in every cycle, because a segment may arrive in every cycle and leaves three
cycles later. One entry costs about 50 LUT4 for the identity compare and the
vote and 9 CCU2C for the order, about 68 LUT4-equivalents, so the two stores
alone take 4,706 LUT4-equivalents, more than the ceiling of both units.
Spreading the compare over more cycles cannot lower the count, because the
next arrival follows in the next cycle. The flip-flops are set by the same
stores, 33 entries of 90 bits per superlayer.

Matching takes 1,534 LUT4-equivalents. Its pair terms are sums of
single-segment products, so it adds 25-bit sums of ``tan * 5730`` and 31-bit
differences of ``x_ref * 5856`` after the multipliers, where a pair product
would need only 12-bit and 18-bit sums in front of them. In return only 4
multipliers are used, and rank 1 reaches them straight from the port.

Verification
------------

``tb/unit/corr/run.sh`` builds the correlator and framer testbenches with
Verilator and runs them. ``tb/unit/corr/corr_cases.py`` writes the cases to
``tests/cases/corr_*.txt``. It places each segment in its cycle 2 T + 89 + r
unless a case gives another, and takes the expected frames and counts from
the model's own functions in ``model/dtt/trigger.py``: ``_ghosts`` with
``ghost_after`` off (the window ending at the segment's crossing), ``match``
and ``frame_bits``. Extra random seeds are given as arguments to ``run.sh``,
and ``CORR_TB_OUT`` moves the build folder away from ``build/corr/tb``. A
missing hit is written with filler bits and valid clear, the same filler for
every segment on a layer, so an identity compare that ignores the valid bit
fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - corr_ghost
     - the two ranks of one crossing (either better, equal keys, more hits
       against lower chi2), a better segment 1, 8, 15, 16 and 17 crossings
       before, a better segment one crossing later, equal keys in two
       crossings, two shared hits, two shared hits and the same missing
       layer, a dropped segment that drops another, a muon at crossing 4 with
       a worse ghost at 3 (both kept) and at 1 with a ghost at 0 (ghost
       dropped)
   * - corr_identity
     - a better segment and a later one that share two hits while the third
       differs in one identity bit, for each of the 17 bits and for the same
       crossing and 1, 2, 5, 9, 13 and 16 crossings before (both kept), and
       the same pairs with no bit flipped (later one dropped)
   * - corr_match
     - match residual at the window and one beyond, both signs, with slopes,
       the greedy order, ranking ties, saturation of tan and chi2
   * - corr_schedule
     - segments 1 and 3 cycles late, 1, 2 and 5 cycles early (one of them
       rank 1 in the cycle of rank 0), four primitives in one crossing
   * - corr_counter
     - ``bx`` jumping by 2,000 crossings with segments in the ghost store and
       in flight: no frame for the two crossings after the jump, and no
       segment after it dropped by one before it
   * - corr_random
     - 800 crossings across the 12-bit wrap, both ranks in up to every
       crossing, ghost candidates and near-matches
   * - corr_reset
     - random traffic, reset in mid-traffic ending in the cycle of a segment,
       and a ghost pair right after it
   * - tb_out_framer
     - 400 crossings through the serialiser model and back, with missing,
       stale, late and early frames, frames 100 crossings ahead, and in
       mid-traffic a reset of the processing side alone, of both sides and of
       the link side alone

The framer testbench deserialises every lane at the middle of each bit,
aligns words on the forwarded clock and checks that each word starts one link
cycle after ``ph_link`` 0 begins, carries that crossing minus 48 and comes with
the 111111000000 clock pattern. Around its resets it only checks that a frame
is either the right one or empty. Crossings near a reset get no planned
discard, so the mismatch count (event 0) must equal the planned discards
exactly, and a side that reads the other's old pointer adds to it. The sent
count (event 1) is a lower bound, because frames near a reset may be lost.

The top-level case ``frames_sent`` (written by ``corr_cases.py --top
tests/cases/frames_sent``) reads COUNTER 185 right after status pin 1 rises
at power-up and again 2,400 crossings later, then does the same after a
processing reset at front-end count 3,000. Each rise must be 2,400 within one
sweep of the counters (93 crossings). COUNTER 184 must not rise from the
first read to 1,000 crossings after a right link reset. The testbench's
``delta`` command compares a count with the last read of the same address.

.. list-table:: Results
   :header-rows: 1

   * - Case
     - Crossings checked
     - Result
   * - corr_ghost
     - 483
     - pass
   * - corr_identity
     - 1,265
     - pass
   * - corr_match
     - 85
     - pass
   * - corr_schedule
     - 85
     - pass
   * - corr_counter
     - 62
     - pass
   * - corr_random (seed 1)
     - 800
     - pass
   * - corr_reset
     - 160
     - pass
   * - tb_out_framer
     - 229
     - pass
   * - frames_sent (top level)
     - 128 at the pins, 2,419 and 2,418 frames counted in 2,400 crossings,
       no mismatch
     - pass

Random seeds 2 to 7, 11 to 13, 21, 22 and 31 also pass. Cases written with
the model's other ghost window (``ghost_after`` on), which reaches the end of
a four-crossing group, fail corr_ghost, corr_random and corr_reset.

The core testbench (``tb/core``) also replays the model's segments into the
correlator in their result cycles, and every case gives the model's frames
(``doc/spec/core_tb.rst``).

Faults planted in copies of the correlator:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - rank 0 of the open crossing left out of the compare of rank 1
     - fails corr_ghost, corr_identity, corr_random, corr_reset
   * - a better rank 1 does not drop rank 0
     - fails corr_ghost, corr_random
   * - the crossing 16 before left out of the window
     - fails corr_ghost, corr_identity, corr_random, corr_reset
   * - stored entries lose ties
     - fails corr_ghost, corr_random, corr_reset
   * - ring written one slot further on
     - passes, and is equivalent: every slot is compared, so the ring may
       start anywhere
   * - ghost store not emptied after a jump of ``bx``
     - fails corr_counter
   * - waiting rank 0 kept across a jump of ``bx``
     - fails corr_counter
   * - frames in flight written after a jump of ``bx``
     - fails corr_counter
   * - early segments counted as late
     - fails corr_schedule
   * - pair prediction from the wrong superlayer-0 rank
     - fails corr_random, corr_reset
   * - negative side of the match window left out
     - fails corr_match, corr_random, corr_reset
   * - pair terms registered in phase 0 instead of phase 1
     - fails every case file

Faults planted in copies of the framer:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - frame FIFO sides reset apart
     - fails tb_out_framer (42 mismatches for 16) and frames_sent (9
       mismatches after the right link reset)
   * - a head ahead of its crossing held until that crossing
     - fails tb_out_framer
