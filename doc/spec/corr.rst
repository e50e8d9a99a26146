Correlator and output framer
============================

The correlator takes the fitted segments of both superlayers, drops ghosts,
matches the superlayers and ranks the primitives, and hands one 96-bit frame
per crossing to the output framer. The framer carries the frames from
``clk_proc`` into the 120 MHz right link clock, checks each frame's crossing
against the link side's own count and drives the eight output lanes and the
forwarded clock through ODDRX2F cells.

Both units run on a fixed schedule. Nothing in them waits on a handshake, so
the latency is the same for every crossing.

Schedule
--------

Scan of slot group G starts at bx = 4G + 34, phase 1 (cycle s below). We count
80 MHz cycles from there.

.. list-table::
   :header-rows: 1

   * - Step
     - bx, phase
     - Cycle
   * - Segments and ``group_done`` of group G are taken
     - 4G + 39, 0 to 4G + 42, 1
     - s + 9 to s + 16
   * - Ghost decisions of G are final
     - 4G + 43, 1
     - s + 18
   * - Release buffer read for crossing T = 4G + i
     - T + 43, 0 and 1
     - s + 17 + 2i
   * - Frame of T valid at the framer (``frame_valid``)
     - T + 46, 1
     - s + 24 + 2i
   * - Frame of T chosen on the link side
     - framer ``bx_link`` = T + 48, ``ph_link`` = 0
     - last link cycle before s + 27 + 2i
   * - First bit of T at the pins
     - T + 48, 0, on the crossing edge
     - s + 27 + 2i

The upstream units therefore have 16 cycles from the scan start to the last
segment of a group for scan, peak search, association and fit. The
correlator needs 8 cycles from the last segment to ``frame_valid``:

.. list-table::
   :header-rows: 1

   * - Cycle after the last segment
     - Work
   * - 0
     - segment written to the release buffer, registered for the ghost store
   * - 1
     - ghost compare against 40 stored entries, entry written to bank 0,
       buffer read of rank 0
   * - 2
     - ghost flags updated, buffer read of rank 1, syndrome of rank 0
   * - 3, 4
     - SECDED correction and tag check of rank 0, then rank 1
   * - 5
     - 8 pair products on the multipliers
   * - 6
     - match window, greedy assignment, ranking compares, pair fields
   * - 7
     - best two primitives into the frame register
   * - 8
     - ``frame_valid``, FIFO write at the end of the cycle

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

Each superlayer port takes at most one segment per cycle. A segment is taken
only inside its group's window above. Earlier ones are counted as early
(event 6) and later ones as not ready (event 1), and neither is used. Groups
close on the schedule. ``group_done`` is only checked, and a ``group_done``
whose ``group_t0`` is not the open group is counted as event 6. Two segments
with the same crossing and rank overwrite each other.

During ``rst`` the ports take nothing. A segment in the first cycle after
reset is taken normally.

Release buffer
--------------

Each superlayer has its own 128 x 72 memory (two EBRs), written at
``{t0[5:0], rank}`` in the cycle the segment arrives and read twice per
crossing. The word is the payload below with 8 check bits from
``secded64_check`` with turn 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - t0
   * - 51
     - rank
   * - 50:48
     - hits
   * - 47:32
     - x_ref
   * - 31:21
     - tan
   * - 20:5
     - chi2
   * - 4:0
     - zero

The syndrome is registered after the read, and ``corr_correct`` corrects
the word in the next cycle. It decodes the syndrome by nibble, so each data
bit needs a single AND of two decoder outputs. The tag is checked in the same
cycle, while ``t0_s1`` holds the released crossing and ``ph`` the rank of the
word, so only the segment fields and three flags per rank are registered.

A word is used when the ghost store kept it, it decodes without an
uncorrectable error, and its t0, rank and zero bits agree with the crossing
being released. A kept word that fails the tag check is left out and counted
(event 7). Corrected and uncorrectable errors (events 4 and 5) count only for
kept words, because an unused word is read again every 64 crossings.

``ecc_inject`` flips data bit 5 (value 01) or bits 5 and 6 (value 10) of the
next word written. When both superlayers write in that cycle, superlayer 0
takes the error.

Ghost cancellation
------------------

Each superlayer has a store of five banks of 8 entries, indexed by
``{slot, rank}``. Bank 0 holds the newest group and banks 1 to 4 the four
groups before it. An entry keeps its order key ``{hits[2], ~chi2}``, the four
hit identities and a valid flag. Only bank 0 has drop flags, because an older
group's flags already sit in the release flags. Position and slope stay in the
release buffer.

An arriving segment X is registered, compared with all 40 entries in the next
cycle and written into bank 0 at the end of that cycle, so the next arrival
finds it in its bank. Its own drop flag and the drops it causes are written one
cycle later. Drop flags take no part in the compare, because ghost decisions
do not chain, so this gap is harmless.

A stored segment Y that shares at least three hits drops X when Y is better.
When X is better and Y is in the same group, Y is dropped. The window of the
specification maps to banks as follows:

- bank 0 (same group) and banks 1 to 3 are always inside the window,
- bank 4 is inside for slots at or after X's slot (16 crossings before at most),
- later groups are never compared, because their segments arrive after X is
  released.

For segments of different groups the earlier one is better on equal hits and
equal chi2, and within a group the order falls back to slot and then rank.
A segment has 3 or 4 hits, so ``hits[2]`` alone orders the hit counts.

The banks shift at the end of phase 1 of bx = 4G + 43. In that cycle the last
arrival of group G gets its flags, which go straight into the release flags of
G, and the first arrival of G + 1 is compared while bank 0 still holds G, so
every bank is then taken as one group older. The release flags hold two
groups, because slot 3 of a group is released after the next group has
closed.

Order and window
~~~~~~~~~~~~~~~~

Order keys and valid flags of all five banks are held in flip-flops and shift
with the banks. Each of the 40 entries has its own order compare, the carry
out of ``{hits[2], ~chi2, tie} + {~hits[2], chi2, 1}`` (stored entry first,
arrival second) on one 18-bit chain. The tie bit is set when the stored entry
wins on equal keys. The order, the window and the three-of-four vote are
registered per entry and reduced to the arrival's drop and the bank 0 drops in
the following cycle.

Identities of banks 0 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Banks 0 and 1 hold their identities in flip-flops, because bank 0 is written
one entry per cycle and must be seen by the next arrival, and bank 1 is the
source for the LUT RAM below. Each of their 16 entries compares the four 18-bit
identities, valid bit included. Bit 16 of a missing hit is stored as 0 and
compared as 1, so a missing hit equals nothing.

The identity compare is cut by ``keep`` attributes into 2-bit compares and
4-input ANDs. Without them abc9 builds it from LUT5 and LUT6 cells (PFUMX and
L6MUX21) and needs 2.4 times as many LUT4. For the same reason the order is
a sum of operands that are inverted before they are stored. A relational
operator on the padded key, or an inversion inside the sum, adds 20 to 30
LUT4 per entry.

Identities of banks 2 to 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The identities of the three older groups are held in LUT RAM as nibble
tables. Each group has a slot of its own, group mod 4. Per slot and layer the
17 identity bits are cut into six nibbles (bits 2:0, 5:3, 8:6, 11:9, 14:12 and
16:15). The table of a nibble is an 8 x 8 memory (two TRELLIS_DPR16X4): at
address v, bit e is set when entry e has a valid hit on that layer whose
nibble equals v.

- A group is written into its slot while it sits in bank 1. In the cycle with
  ``{bx[1:0], ph}`` = q the tables of the slot take address q, with every
  entry's bit computed from the bank 1 flip-flops, so a slot is rewritten
  whole in the 8 cycles of the stay and needs neither clearing nor a
  read-modify-write.
- The slot of bank 1 is ``bx[3:2] + 1`` mod 4 and the slot of bank b is
  ``bx[3:2] + 2 - b`` mod 4 (b = 2 to 4). Both follow from bx alone, so a reset
  cannot put the slot pointer and the shift out of step.
- The arrival reads the tables of all four slots at its own six nibbles. A
  layer of an entry matches when the arrival's hit is valid and all six bits
  are set. The three-of-four vote is formed per slot and entry and then taken
  into bank order, so the window, order and gating are the same as for banks 0
  and 1.

The slot being written is never read, because its group is in bank 1. In the
shift cycle the arrival takes banks 2 to 4 as one group older as usual, and
the last address of the slot of bank 1 is written in that cycle.

The slots assume that bx advances by one crossing every two cycles, as the
banks do. A jump in bx can leave a slot partly rewritten, with stray bits of
the group four before it, until the slot's next stay in bank 1, so ghost
decisions can be wrong for up to four groups after such a jump.

Size
~~~~

The compare work sets the size of the unit. A full group arrives in 8
consecutive cycles and the next group follows at once, so every cycle one
arrival per superlayer meets up to 39 entries (7 of its own group, 24 of the
three groups before and 8 of the fourth). Spreading the work over more cycles
cannot bring the count below that, and a shared compare unit needs an 89-bit
multiplexer in front of it, which costs more than the unit. The LUT RAM
replaces the flip-flops of the older identities, but not the compare logic:
the write decode and the per-slot vote cost a little less than the
flip-flop compares they replace.

We measured bank 0 with the shared logic and bank 1 by synthesising
``corr_ghost`` alone with the bank loop cut to one and to two banks, before
the keep attribute of the write decode was added. Banks 2 to 4 are the
remainder:

.. list-table:: Ghost store, one superlayer
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
   * - shared logic and bank 0
     - 632
     - 91
     - 0
     - 888
   * - bank 1
     - 410
     - 72
     - 0
     - 720
   * - banks 2 to 4, LUT RAM and order
     - 683
     - 216
     - 192
     - 475
   * - ``corr_ghost``
     - 1,725
     - 379
     - 192
     - 2,083

An entry of bank 1 costs 51 LUT4 and 9 CCU2C, of which 48 LUT4 are the
identity compare. Within banks 2 to 4 the 24 order chains take the 216 CCU2C,
the write decode takes 384 LUT4 (192 nibble compares with q, two LUT4 each,
held so by a keep attribute on the low two bits), and the vote of 32 slot
entries, the bank multiplexer and the gating take the other 299.

Matching and ranking
--------------------

Pair p = 2a + b joins superlayer-0 rank a with superlayer-1 rank b. For each
pair the multipliers form ``(tan0 + tan1) * 5730`` and ``(x1 - x0) * 5856``,
which uses all 8 multipliers of the unit. The next stage applies the match
window and the greedy assignment, compares the ranking keys and forms the
fields of the four pairs, which are registered. The last stage picks the best
two of the eight candidates (four pairs, four single segments). The fields of
a single segment are taken from the segment copies of the first stage, which
still hold the crossing in that cycle.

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
agrees), which the top level applies to ``frame_valid``, and only when the
frame's t0 equals ``bx - 46`` in the writing crossing, which the correlator
checks. Before the load ``bx`` runs from zero or freely, and in the three
crossings after a load the pipeline still carries crossings of the old count.
Frames from that time would reach the framer with a t0 unrelated to
``bx_link``. While no frame is written, the framer sends the empty frame of
its own crossing and counts nothing, so once the output is enabled event 1
counts exactly one frame per crossing.

The frame FIFO holds 8 frames in distributed RAM. Its binary and Gray
pointers are ``tmr_reg`` instances, and each pointer crosses through two
triplicated synchroniser stages. Each side is reset by its own domain's reset
or by the other's, asserted at once and released on its own clock through
``dc_reset_sync``, as in ``link_fifo``. A processing reset therefore empties
the link side as well, and a right link reset the processing side, so neither
side reads the other's pointer jumping back to zero. While its side is in
reset the FIFO reads as full to the writer and empty to the reader. A write
into a full FIFO is dropped. One frame per crossing against one read per
crossing keeps the FIFO at one or two frames.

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
     - segment after its group window (not ready)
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
     - 4
     - buffer ECC corrected, kept words only
     - per crossing and rank, both superlayers together
   * - correlator
     - 5
     - buffer ECC uncorrectable, kept words only
     - per crossing and rank, both superlayers together
   * - correlator
     - 6
     - segment before its group window, or stray ``group_done``
     - per cycle
   * - correlator
     - 7
     - kept buffer word with a wrong tag
     - per crossing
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

``rst`` clears the ghost store, the keep flags and the event outputs. The
processing reset also unloads the crossing counter and disables the output,
so no frame is written until the output is enabled again, and the framer
sends empty frames meanwhile. Segments taken before the end of the reset are
lost. ``rst_tmr`` is not used, because
the correlator holds no protected state. Everything in it is refilled within
48 crossings.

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
- Segments and ``group_done`` of group G arrive in the 8 cycles from
  bx = 4G + 39, phase 0 to bx = 4G + 42, phase 1, and the correlator drops
  segments outside that window.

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
     - 4,813 + 1,102 + 384
     - 7,785
     - 5,214
     - 4
     - 8
   * - out_framer
     - 333 + 60 + 24
     - 501
     - 291
     - 0
     - 0

The framer also holds 9 ODDRX2F. nextpnr places an ODDRX2F only next to a
pad, so the framer was timed with ``sim/ecp5/ODDRX2F.v`` read in place of the
black box (``read_slang sim/ecp5/ODDRX2F.v rtl/dtt_pkg.sv
rtl/common/tmr_reg.sv rtl/common/dc_sync_tmr.sv rtl/corr/frame_fifo.sv
rtl/corr/out_framer.sv --top out_framer``), and its serialiser input then
ends at a fabric flip-flop.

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
     - 124.2 MHz
     - 115.0 MHz
     - not run
   * - out_framer
     - ``clk_proc``
     - 107 MHz
     - 183.5 MHz
     - 171.8 MHz
     - not run
   * - out_framer
     - ``sclk``
     - 160 MHz
     - 176.2 MHz
     - 172.8 MHz
     - not run

The correlator's worst path runs from the release buffer's output through the
syndrome into its register, as before the rebuild of the store.

The sub-blocks were synthesised with the corr sources alone and their own
top (``read_slang ... rtl/corr/corr_ghost.sv rtl/corr/corr_match.sv
rtl/corr/correlator.sv ... --top corr_ghost``, then ``synth_ecp5``). The
release buffer, decoder, tag check and event logic are the difference, of
which ``corr_correct`` alone is 123 LUT4 per superlayer. Its single-error flag
is a 256-bit table indexed by the syndrome, because abc maps the equivalent
OR of 72 column compares onto LUT6 cells and needed 191 LUT4.

.. list-table:: Correlator by sub-block
   :header-rows: 1

   * - Block
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4-equivalents
     - FF
   * - ``corr_ghost``, one superlayer
     - 1,725
     - 379
     - 192
     - 2,867
     - 2,083
   * - ``corr_match``
     - 780
     - 338
     - 0
     - 1,456
     - 574
   * - release buffer, decoder, frame write, events
     - 583
     - 6
     - 0
     - 595
     - 474
   * - correlator
     - 4,813
     - 1,102
     - 384
     - 7,785
     - 5,214

.. list-table:: Correlator before and after the rework
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - correlator, LUT4 + CCU2C + DPR16X4
     - 5,844 + 1,274 + 0
     - 4,797 + 1,096 + 384
   * - correlator, LUT4-equivalents
     - 8,392
     - 7,757
   * - correlator, FF
     - 9,074
     - 5,214
   * - ``corr_ghost``, one superlayer, LUT4-equivalents and FF
     - 3,116 and 3,899
     - 2,867 and 2,083
   * - ``corr_match``, LUT4-equivalents and FF
     - 1,584 and 734
     - 1,456 and 574
   * - correlator, ``clk`` seeds 1 to 3
     - 122.6, 120.3 and 114.6 MHz
     - 119.0, 119.6 and 119.0 MHz

Both units together take 8,286 LUT4-equivalents and 5,505 flip-flops, against
a board budget of 4,500 and 4,000. The gap is the ghost rule. Each
superlayer must compare one arrival with up to 39 stored segments in every
cycle, and the parts of that compare alone come to about 2,550
LUT4-equivalents per superlayer:

- 40 order chains of 9 CCU2C, 720 LUT4-equivalents,
- 16 identity compares in flip-flops at 48 LUT4, 768 LUT4,
- the LUT RAM of 24 entries with its write decode, vote, multiplexer and
  gating, 1,067 LUT4-equivalents (683 LUT4 and 192 DPR16X4).

Two superlayers therefore exceed the budget of both units before matching,
buffer and framer are counted. The flip-flops are set by the same store:
identities of banks 0 and 1 (1,152 per superlayer), order keys of all banks
(680) and the pipeline registers of ``corr_match`` and the decoder.

Verification
------------

``tb/unit/corr/run.sh`` builds the three testbenches with Verilator and runs
them.
``tb/unit/corr/corr_cases.py`` writes the cases to ``tests/cases/corr_*.txt``.
It holds a Python reference of the ghost, matching and ranking rules, and every
case file carries the expected frame of each crossing and the expected event
counts. Extra random seeds are given as arguments to ``run.sh``, and
``CORR_TB_OUT`` moves the build folder away from ``build/corr/tb``. A missing
hit is written with filler bits and valid clear, the same filler for every
segment on a layer, so an identity compare that ignores the valid bit fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - corr_ghost
     - ghost pairs at every slot position, later and earlier in the group, 16
       and 17 crossings before, in the next group, ties on hits and chi2, two
       shared hits, two shared hits and the same missing layer, a muon at
       crossing 4 with a worse ghost at 3 (both kept) and at 1 with a ghost at
       0 (ghost dropped), pairs around the bank shift (last arrival of a group
       against the first of the next, the last two arrivals of a group, 16 and
       17 crossings apart with the later segment first in its window)
   * - corr_identity
     - a better segment and a later one that share two hits while the third
       differs in one identity bit, for each of the 17 bits and each bank from
       the same group to four groups back (both kept), and the same pairs with
       no bit flipped (later one dropped)
   * - corr_match
     - match residual at the window and one beyond, both signs, with slopes,
       the greedy order, ranking ties, saturation of tan and chi2
   * - corr_schedule
     - late and early segments, single and double buffer errors, four
       primitives in one crossing
   * - corr_counter
     - ``bx`` jumping by 2,000 crossings, with no frame whose crossing is not
       ``bx - 46``
   * - corr_random
     - 200 groups across the 12-bit wrap, random arrival order, full groups,
       ghost candidates and near-matches
   * - corr_reset
     - random traffic, reset in mid-traffic ending in the first cycle of a
       group window, with a segment in that cycle
   * - tb_corr_correct
     - ``corr_correct`` against ``secded64_decode`` for 200 random words,
       each without error, with every single error (check bits included) and
       with 50 random double errors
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
tests/cases/frames_sent``) reads
COUNTER 185 right after status pin 1 rises at power-up and again 2,400
crossings later, then does the same after a processing reset at front-end
count 3,000. Each rise must be 2,400 within one sweep of the counters (93
crossings). COUNTER 184 must not rise from the first read to 1,000 crossings
after a right link reset. The testbench's ``delta`` command compares a count
with the last read of the same address.

.. list-table:: Results
   :header-rows: 1

   * - Case
     - Crossings checked
     - Result
   * - corr_ghost
     - 345
     - pass
   * - corr_identity
     - 557
     - pass
   * - corr_match
     - 85
     - pass
   * - corr_schedule
     - 85
     - pass
   * - corr_counter
     - 106
     - pass
   * - corr_random (seed 1)
     - 800
     - pass
   * - corr_reset
     - 160
     - pass
   * - tb_corr_correct
     - 24,600 words
     - pass
   * - tb_out_framer
     - 229
     - pass
   * - frames_sent (top level)
     - 128 at the pins, 2,419 and 2,418 frames counted in 2,400 crossings,
       no mismatch
     - pass

Random seeds 2 to 7, 11 to 13, 21, 22 and 31 also pass. The RTL before the
LUT RAM store passes corr_identity as well.

With ``REPLAY=1`` the core testbench (``tb/core/run.sh``) feeds the model's
segments into the correlator. In single_muon, review_mirror_ghost,
review_noise_pair, muons_noise, review_vertical_871mm and
review_drift16_last_slot every frame equals the model's, 20 of them with
primitives. Each of these runs still fails on counters of the histogram and
the segment finder, which the replay does not bypass. That case was added because a
store that ignores the lowest nibble of every identity passed all other
cases: their identities never differ in a single bit.

Faults planted in copies of the present correlator and framer:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - banks 2 to 4 never share hits
     - fails corr_identity, corr_random, corr_reset
   * - bank b read from the slot of bank b - 1
     - fails corr_identity, corr_random, corr_reset
   * - group written into the slot of bank 0 instead of bank 1
     - fails corr_ghost, corr_identity, corr_random, corr_reset
   * - lowest nibble of every identity left out of the LUT RAM compare
     - fails corr_identity only
   * - high bit of each nibble left out of the write decode
     - fails corr_identity, corr_random, corr_reset
   * - banks never taken as one group older in the shift cycle
     - fails corr_ghost, corr_random, corr_reset
   * - bank 4 inside the window for every slot
     - fails corr_random, corr_reset
   * - tie order inverted within a group
     - fails corr_ghost, corr_random, corr_reset
   * - negative side of the match window left out
     - fails corr_match, corr_random, corr_reset
   * - larger chi2 of a pair taken from the wrong superlayer
     - fails corr_ghost, corr_match, corr_random, corr_reset
   * - tie between the two superlayer-0 segments alone given to rank 1
     - fails corr_match, corr_random, corr_reset
   * - tag checked against ``t0_s2`` instead of ``t0_s1``
     - fails every case file
   * - LUT RAM read with the probe form of the identity
     - passes, and is equivalent: the two forms differ only for a missing
       hit, which the layer match gates off
   * - frame written without the check of its t0 against ``bx``
     - fails corr_counter (three frames of the old count after the jump)
   * - frame FIFO sides reset apart
     - fails tb_out_framer (42 mismatches for 16) and frames_sent (9
       mismatches after the right link reset)
   * - a head ahead of its crossing held until that crossing
     - fails tb_out_framer

Faults planted in copies of the correlator before the LUT RAM store:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - banks never taken as one group older in the shift cycle
     - fails corr_ghost, corr_random, corr_reset
   * - missing hit stored with its filler bits
     - fails corr_ghost, corr_random, corr_reset
   * - bank 4 inside the window for every slot
     - fails corr_random, corr_reset
   * - bank 3 inside the window for every slot in the shift cycle
     - fails corr_ghost, corr_random
   * - tie order inverted within a group
     - fails corr_ghost, corr_random, corr_reset
   * - release flags taken before the last stage-2 update
     - fails corr_ghost, corr_random, corr_reset
   * - lower match window edge left out
     - fails corr_match, corr_random, corr_reset
   * - bank 0 drops from a better arrival left out
     - fails corr_ghost, corr_random, corr_reset
   * - error in check bits 4 to 7 not corrected
     - fails tb_corr_correct (passes every case file, because
       ``ecc_inject`` only reaches data bits)
   * - bank 0 drops also from a compare in the shift cycle
     - passes, because the stray drop lands on a bank 0 entry of the new
       group before that entry's own flag is written

