Segment finder
==============

Each superlayer has one ``seg_sl``. The histogram scans a slot group of two
slots in position order, sixteen positions of both slots per cycle, and the
peak finder streams through it, keeping the first two peaks of every slot. The
four candidates of a group then pass one per cycle through hit association,
which reads the stored hits of four columns, keeps two hits per layer and
forms the first eight valid combinations. Combination j of a candidate goes to
fit lane j, so the eight lanes fit one candidate per cycle together. One shared
stage picks the kept combination and turns it into the segment's position and
slope. Everything runs at 80 MHz on a fixed schedule counted from the scan
start s, so the output timing never depends on the load.

.. list-table:: Sources
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/peak/seg_sl.sv``
     - top level, selection of the kept combination, position, slope and hit
       identities, event register
   * - ``rtl/peak/seg_peak.sv``
     - scan word check, layer counts, peak test, first two peaks per slot,
       plateau span, candidate output
   * - ``rtl/peak/seg_assoc.sv``
     - hit store, drift windows, kept hits, options, pruning, combination rows
       and the first eight combinations
   * - ``rtl/fit/seg_fit_lane.sv``
     - contrasts, squares and scale of one combination per cycle
   * - ``rtl/fit/seg_delay.sv``
     - fixed delay in three voted copies of LUT RAM for data that only waits
   * - ``rtl/fit/fit_pkg.sv``
     - schedule figures, scan word, combination records and row bits
   * - ``rtl/common/ram_lut.sv``, ``rtl/common/secded.sv``
     - LUT RAM alone and in three voted copies, SECDED encoder and decoder

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_valid[15:0]``, ``scan[15:0]``
     - in
     - one scan word per way (``seg_scan_t``), in the order given below
   * - ``assoc_valid``, ``assoc_hit``
     - in
     - every released hit, at most one per cycle, within 8 cycles of its
       release ``E(S) = 2 (S + 6)``
   * - ``assoc_entry``
     - in
     - unused, association works from the drift and the layer alone
   * - ``cfg``
     - in
     - ``threshold``, ``chi2_cut`` and ``prune_tol`` are used
   * - ``seg_valid``, ``seg``
     - out
     - the result of candidate idx, in cycle s + 29 + idx exactly
   * - ``evt[7:0]``
     - out
     - one-cycle event pulses, see Events
   * - ``rst_tmr``, ``ecc_inject``
     - in
     - unused, the unit holds no triplicated register and no EBR

The scan word is ``{group_t0[11:0], pg[2:0], layer[1:0], flags[63:0]}`` with
flag ``32 i + 8 s + p`` for slot i, slope bin s and bin ``8 pg + p``.
``fit_pkg`` carries the revision-2 figures that the unit needs (16 ways, scan
start ``bx = t0g + 30``, deadline ``(t0 & ~1) + 20``) under names of its own,
so that the unit does not depend on the other units' constants in
``dtt_pkg``.

Scan order
----------

The scan of the group with first crossing t0g starts at
``s = 2 t0g + 60``, in the cycle with ``bx = t0g + 30`` and phase 0. Scan
cycle k (0 to 3) delivers position groups 2k and 2k + 1 of all four layers in
cycle s + 3 + k. The word of position group pg and layer l is driven on way
``8 ((pg[2:1] + G) mod 2) + ((4 pg[0] + l + 2 G + 3 pg[2:1]) mod 8)`` with
``G = t0g[5:1]``. The next group's words follow directly in cycle s + 7.

Every cycle therefore expects exactly one (t0g, k). The peak finder decodes it
a cycle ahead from ``bx`` and ``ph`` into a copy of the expected header per
way, and accepts a word when its way, group, position group and layer all
match. Any other valid word is dropped and raises
event 7, and a word that never arrives counts as all zero. Only one half of the
ways carries words in a cycle, so ways m and m + 8 are merged with an AND-OR,
and of the merged words m and m + 4 exactly one belongs to each position group.

Schedule
--------

Candidate idx = 2 i + rank of a group is the candidate of slot i with that
rank, so the older slot always leaves first.

.. list-table:: Cycles after the scan start s
   :header-rows: 1

   * - Step
     - Cycle
   * - scan words of scan cycle k, on the ports
     - s + 3 + k
   * - layer counts of scan cycle k
     - s + 4 + k
   * - peak bits, plateau and count of every tested bin
     - s + 5 + k
   * - first two peaks of each slot final (k = 3)
     - s + 8
   * - candidate idx enters association
     - s + 9 + idx
   * - bank rows, records, windows (association stages 0 to 2)
     - s + 10 + idx to s + 12 + idx
   * - kept hits, options and positions (stages 3 to 5)
     - s + 13 + idx to s + 15 + idx
   * - pair bits, combination rows and counts (stages 6, 7)
     - s + 16 + idx, s + 17 + idx
   * - combinations before every row, lane rows, lane combinations
       (stages 8 to 11)
     - s + 18 + idx to s + 21 + idx
   * - fit lanes: contrast terms, contrasts, squares, Q, chi2
     - s + 22 + idx to s + 26 + idx
   * - selection of the kept lane and its combination
     - s + 27 + idx
   * - products of the kept positions
     - s + 28 + idx
   * - result on ``seg_valid`` and ``seg``
     - s + 29 + idx

A cycle figure is the cycle in which the named registers hold the result. The
four candidates of a group occupy association in four consecutive cycles, and
the next group's candidates follow directly, so every stage takes one
candidate per cycle and nothing waits. From the last scan word (s + 6) to the
first result (s + 29) there are 23 cycles: peaks 3 (the last one loads the
candidate register), association 12, fit 5, selection 1 and segment 2. The
plan's floors (peaks 3, hand-off 2, second candidate 1, association 8, fit 7
with the selection, segment 2) also add up to 23. Association took 4 cycles
more than its floor. They came out of the hand-off (2), the second candidate
(1), which enters association a cycle after the first in both counts, and the
fit with the selection (1), so no cycle is spare.

Peak finder
-----------

The counts of a scan cycle are registered as 3-bit values. A cycle tests the
last position of the previous scan cycle and its own positions 0 to 14, and
position 15 only in the last scan cycle, where its later neighbour lies
outside the plane. The two last counts of the previous cycle are kept for
this, and cleared at the first cycle of a group, so every bin sees its 8
neighbours and positions outside the group count as zero. The threshold is
taken as 1 when it is 0.

A peak is above the slope after it, so its plateau only extends downwards. The
span is read at the peak's own position and ends at its own slope.

The peaks of a cycle are ordered by position and then slope. A place holds at
most two peaks, because a peak is above the slope after it and the slope before
it is never above it, so two peaks of a place are never adjacent slopes. The
peak test therefore registers for every place whether it has one or two peaks
and the slope and span of its lower and upper peak. The first peak of the cycle
is the lower one of the first place with a peak, and the second is the upper
one of that place or the lower one of the next place with a peak, so the pick
only selects among the places with no or exactly one peak before them. The
slot's running pair comes before them. The pair is final in the last scan cycle
and is loaded into a four-place shift register, which is empty again exactly
when the next group's pair is final. The fields of ``cand`` carry no meaning while
``cand_valid`` is low.

The peaks of each slot are counted. After the group, every peak beyond the
second leaves as one pulse of event 0, one pulse per cycle, so a slot with 7
peaks gives 5 pulses, as the model counts them. The backlog saturates at 255.

Hit store
---------

Every hit passes three stages before the store: an input register, the lookup
of its cell and the choice of its place. A hit with ``S > DL(T)``,
where ``DL(T) = (T & ~1) + 20``, misses every deadline and is not stored.
For a stored hit the deadline ``S <= DL(T - k)`` holds exactly when
``k <= slack + T[0] - slack[0]``, with ``slack = DL(T) - S``. The store keeps
this bound, clipped to 15, instead of S, so the check per place is a 4-bit
compare with k.

A cell (layer, column) has three places. The store rule, which the model
applies in the same form, is:

- A cell takes its hits in order of S.
- A hit A blocks its place for a later hit B of the cell while
  ``S_B - T_A <= 30``.
- B takes the first place that is empty or not blocked. When all three places
  are blocked, B is not stored and event 6 pulses.

Association sees exactly the stored hits. The bound keeps a place from being
reused while a candidate may still read it. A hit A is read last by candidate
3 of the group with ``t0g = T_A & ~1``, at association stage 1 in cycle
``2 t0g + 73 <= 2 T_A + 73``. A hit B is written three cycles after it
arrives, in cycle ``2 S_B + 15`` at the earliest, and that write lands after
the read whenever ``S_B >= T_A + 29``. The bound of 30 leaves two crossings of
margin. A hit whose S meets a candidate's deadline arrives by the scan start,
ten cycles before the candidate reads the store.

Records (stamp, fine time, bound) are held in LUT RAM per layer, column mod 4
and place, so that the columns b - 2 to b + 1 of a candidate are read in one
cycle, one from each bank. A copy of the stamps in LUT RAM, per place and
addressed by the cell, serves the place choice. The stamps are read in the
cycle before the lookup, with the cell of the hit at the input, and the write
of that cycle is forwarded. The lookup forms a blocked flag per place from
them. It also notes whether each of the two hits ahead of it would block,
because their writes to the same cell come too late for the lookup to see.
The next cycle picks the place, and the write follows a cycle later from
registers, so that the choice does not drive the write enables of every
place. The valid bits are flip-flops, cleared by
``rst``.

Stamps are compared in 12 bits, so a hit must not stay in its place for 4096
crossings, or it would appear in the window of a candidate one wrap later. Each
place therefore holds bit 11 of its hit's stamp in a flip-flop beside its valid
bit. In the cycle after ``bx[11]`` changes, every place whose bit equals the
new ``bx[11]`` is emptied. The hits emptied this way are 2048 to 4096
crossings old, while a hit is read last within 37 crossings of its stamp and
blocks its place for 30, so the clear changes neither the store rule nor
association. A write in the same cycle takes precedence.

Association and combinations
----------------------------

A hit in column c reaches bin b - 1 or b for a left-right choice exactly when
its drift ``d = 32 k + f`` lies in a window ``[low, limit)``. With the hit's
point ``x_rel = 512 (1 + l[0]) -+ d`` relative to the left edge of its cell,
and m_lo and m_hi the smallest and largest of ``tan (1.5 - l) H`` over the
tan range of the span, the range of bins is

``floor((x_rel + m_lo - 16) / 1024) <= b - c`` and
``b - 1 - c <= floor((x_rel + m_hi + 16) / 1024)``.

Four times m_lo and m_hi are integers, so each side becomes a threshold on d.
Each end of the window depends on the layer, the choice, ``b - c`` and one end
of the span, and is tabulated at elaboration. For every layer and choice, one
of the four offsets ``b - c`` always reaches the bins, one never does, one is
bounded only from below and one only from above. Stage 1 therefore picks one
bound per bank and choice, and stage 2 makes one compare per place and choice.
Elaboration stops with an error if a window is bounded at both ends. The
windows agree with the model's association with ``below = 1`` for all 128
entries, 16 drift crossings, both choices, the four columns and all ten spans.

Association is a pipeline of twelve stages that takes one candidate per cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - bank rows of the candidate's columns, one copy per place, t0 and
       ``t0[11:4] + 1`` per layer
   * - 1
     - records and valid bits of the 48 places, ``k = T - t0`` in 0 to 15,
       the deadline bound and the window bound of every bank and choice
   * - 2
     - window of every place for both choices
   * - 3
     - best two places of every bank, the cap count (event 2)
   * - 4
     - best two of each pair of banks
   * - 5
     - best two of the layer, options, positions ``y = x - 1024 b`` in 13
       bits, both pruning ends of every option of layers 1 to 3 and distance
   * - 6
     - pair bits of the 96 option pairs, absent options folded in, and for
       each four-layer row the options of layers 2 and 3 that fit with its
       first two
   * - 7
     - the counts of the 32 rows of 16 combinations
   * - 8
     - combinations before every row within its group of eight rows, and of
       every group
   * - 9
     - for every row and lane whether more combinations than the lane's
       number lie before the row, the overflow (event 1)
   * - 10
     - row of every lane, rebuilt from its options and pair bits, and its
       rank in the row
   * - 11
     - combination of every lane

The kept hits of a layer are the first two in the order (drift, column,
place), which is the specification's order (T, f, c). The sort keys hold no
place, because within a bank the place is fixed by position and across banks
the columns always differ. Each step of stages 3 to 5 compares all of its
inputs at once and then selects, so no compare waits for another, and the last
one feeds the options in the same cycle.

Pruning compares ``y2 - y1`` with half the specification's bounds on
``2 (x2 - x1)``, rounded inwards, which gives the same result. Row r < 16
holds the four-layer combinations with ``o0 = r / 4`` and ``o1 = r mod 4``,
bit ``4 o2 + o3``, and row ``16 + 4 (set - 1) + oa`` the three-layer set with
first option oa. Combination ``16 r + bit`` is then the index in the
specification's order. Lane j takes the row whose combinations before it are
at most j and through it more than j, and in that row the set bit of rank j
less the combinations before it. The counts before a row are summed in two
steps, within groups of eight rows and then over the four groups. Every sum
is clipped to 15, because a lane only asks whether at most j of the first
eight combinations lie before a row, and the overflow only whether there are
more than 8. Stages 7 to 9 carry the pair bits and the options that fit
rather than the 512 row bits. Every row bit is the AND of an option of the
row's first free layer, one of its second and their pair bit, so each lane
selects those eight options of its row and forms the row again. The rank in the
row counts the combinations since the last one that starts a row, and
combination i starts a row exactly when some row has i combinations before it.
Within the row the set bits before each bit are counted per nibble.

Fit lanes and selection
-----------------------

Each lane takes its combination and the positions of all options, and needs
five stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - positions of the combination, the two terms of every contrast
   * - 2
     - contrasts saturated at -511 to 511
   * - 3
     - squares
   * - 4
     - ``Q`` and its saturation, ``FIT_R`` of the set
   * - 5
     - chi2, bits 32 to 17 of ``Q FIT_R``

Every contrast is a lead term less a trail term, each the sum of up to three
scaled positions: ``(y0 + y3) - (y1 + y2)`` and ``(y0 + 3 y2) - (3 y1 + y3)``
for four layers, and ``(y0 + y2) - 2 y1``, ``(2 y0 + y3) - 3 y1``,
``(y0 + 2 y3) - 3 y2`` and ``(y1 + y3) - 2 y2`` for the sets missing layer 3,
2, 1 and 0. The missing layer's position cancels, so it is not cleared. The
set selects the two operands of the lead and of the trail term ahead of one
adder each.

The lanes hold the combinations in order, and a lane ahead of another has at
least its hits. Lane j is kept when it passes the cut, no lane before it
passes with more hits or a chi2 at most its own, and every lane after it fails,
has fewer hits or a chi2 not below its own. That is the specification's rule:
most hits, then lowest chi2, then first in order. The winner is registered as
a one-hot vector together with its combination. The positions ``y = x - 1024 b``
of all options wait in LUT RAM beside the lanes together with the bin, so that
the multipliers start behind a 4:1 select of 13-bit positions and a table of the
set's coefficients. The weights of ``x_ref`` add up to 2^16 or 2^16 - 1 for
every set and those of the slope to 0, which elaboration checks, so the bin adds
``1024 b`` times the weight sum to the sum for ``x_ref``. That term is registered
beside the products and enters the sum with the rounding half. The products take
a cycle, and the sums, rounding, saturation and hit identities the last one.

Events
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Pulse
   * - 0
     - one per peak beyond the second in a slot
   * - 1
     - a candidate had more than 8 valid combinations
   * - 2
     - a candidate lost a hit to the two-per-layer cap
   * - 3
     - a segment was sent, with ``seg_valid``
   * - 4, 5
     - never, the unit holds no EBR
   * - 6
     - a hit was not stored because its cell had three blocked places
   * - 7
     - a scan word was dropped (late, stray or misrouted)

Events 1 and 2 pulse once per candidate. The model counts every extra
combination, so that counter differs from the model's when a candidate has
more than 9.

Visibility of late hits
-----------------------

A hit released in cycle E reaches the association port in E + 4 and can be
read from the store from E + 8. Candidate idx reads the store in cycle
s + 10 + idx, so it sees the stored hits released by s + 2 + idx. Hits are
released at ``E(S)`` unless the vote generator is busy, and a hit that meets
its deadline is then released by s - 8. In a burst a release can lag behind
``E(S)``, and a late hit is not associated with a candidate that has already
read the store. The model applies the same store rule and the same cut.

Protected state
---------------

Every RAM of the unit corrects one flipped bit, and each is built from
``ram_lut`` leaves, so that the fault build can flip any of its cells.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words and bits
     - Instances
     - Protection
   * - stamp copy of the hit store, per place
     - 256 x 12
     - 3
     - SECDED, 6 check bits
   * - records of the hit store, per layer, bank and place
     - 16 x 21
     - 48
     - three voted copies
   * - positions and kept hits in ``seg_assoc`` (``seg_delay``, 6 cycles)
     - 16 x 208, 16 x 88
     - 1 each
     - three voted copies
   * - head, kept hits, and positions with the bin in ``seg_sl``
       (``seg_delay``, 7, 7 and 6 cycles)
     - 16 x 14, 16 x 88, 16 x 214
     - 1 each
     - three voted copies

Three voted copies cost two more memories and a vote per read bit, one LUT
level.
SECDED costs the check bits, an encoder at the write and a decoder at every
read port, three to five LUT levels. We synthesised one memory of each shape
alone both ways (``ram_lut`` with ``ram_lut_tmr``, or with ``secded_enc`` and
``secded_dec``, at f66f4ab):

.. list-table:: LUT4-equivalents of one memory
   :header-rows: 1

   * - Shape
     - Plain
     - Three copies
     - SECDED
   * - 256 x 12, stamp copy
     - 368
     - 790
     - 626
   * - 16 x 21, record
     - 12
     - 57
     - 160
   * - 16 x 208, positions
     - 104
     - 520
     - 2,368

The stamp copy is deep and has one read per place, so SECDED is the cheaper
choice there. Its decoder would lie in the place lookup, one of the slowest
paths of the unit, so the stamps are read a cycle early and decoded into a
register, as the hit store section describes. A stamp word that cannot be
corrected reads as the start of the hit being looked up, so that a valid
place counts as blocked. The hit then takes another place or is turned away
with event 6, and a place that may still hold a live hit is never written
over. A place that is not valid is free whatever its stamp.

The records have 48 read ports, and a decoder per port costs about three
times as much as two more copies, so the records are voted. The vote adds one
level in stage 1. The delay lines are wide and shallow, and their vote sits
in front of the output register. Two upsets in the same bit of two copies of
one word are not corrected.

The valid bits, their halves, the delay pointers and every pipeline register
are flip-flops without a check.

Resources and timing
--------------------

Each part is synthesised alone with ``flow/synth.sh UNIT OUT`` (``read_slang``
and ``synth_ecp5``, ``-GSL=0`` for ``seg_sl``), and ``seg_sl`` is placed out of
context with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --pre-pack flow/ooc_clocks.py`` on seeds 1
and 2, which sets 107 MHz. LUT equivalents count a CCU2C or a DPR16X4 as two
LUT4. The figures of ``seg_peak`` and ``seg_fit_lane`` are from 67eea24, and
those of ``seg_assoc`` from f66f4ab and those of ``seg_sl`` from 3e9f807
(``runs/seg-timing-3e9f807.md``). No part uses an EBR.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT equivalents
     - FF
     - MULT18X18D
     - Fmax (MHz)
   * - ``seg_peak``
     - 7206
     - 40
     - 0
     - 7286
     - 1396
     - 0
     - not placed alone
   * - ``seg_assoc``
     - 16159
     - 3256
     - 1326
     - 25323
     - 7052
     - 0
     - not placed alone
   * - ``seg_fit_lane``
     - 413
     - 58
     - 0
     - 529
     - 217
     - 3
     - not placed alone
   * - ``seg_sl``
     - 26694
     - 3877
     - 1566
     - 37580
     - 11022
     - 32
     - 104.99 and 101.03 (seeds 1 and 2)

The ``seg_sl`` row contains the peak finder, association, the eight lanes, the
selection and the segment stage. Against the plan's ceilings per superlayer
the unit is far over:

.. list-table::
   :header-rows: 1

   * - Part
     - Ceiling
     - Requirements' estimate
     - Synthesised alone
   * - peak finder and association
     - 4,500
     - 2,500
     - 32,609
   * - fit lanes
     - 4,000
     - 3,600
     - 4,232
   * - multipliers
     - 40
     - 40
     - 32

The logic follows from what one candidate per cycle needs in parallel:

- the peak finder counts, compares and ranks 136 bins per cycle, with about 240
  neighbour compares per slot and the two first peaks picked from 17 places,
- association forms 96 window compares of 10 bits for the 48 places, 84
  compares of 10-bit and 12-bit keys for the kept hits, 48 sums and 192
  compares of 14 bits for pruning, 512 combination bits with their 32 row
  counts, and eight 32-to-1 selects of the eight options of a row,
- each lane holds its own contrasts, squares and scale, about 530 LUT
  equivalents, because the 8 combinations of a candidate are fitted at once,
- the clear of stale places gives each of the 768 valid bits its own clear
  condition and a flip-flop for its half, about 1,600 LUT equivalents and 770
  flip-flops in ``seg_assoc``,
- the protection of the RAMs adds two more copies of the records and the
  delay lines with their votes, and the check bits, encoder and decoders of
  the stamp copies, 980 DPR16X4 in all, and cost 3,857 LUT equivalents at
  f66f4ab (``runs/seg-ram-f66f4ab.md``).

The unit misses 107 MHz. At 3e9f807 nextpnr reports 104.99 and 101.03 MHz on
seeds 1 and 2 with 46,806 of 83,640 logic cells. On both seeds the worst path
runs from a lane's chi2 through a compare chain, the win decision and the
AND-OR of the combinations into the kept set or combination (9.52 and 9.90 ns
against 9.35 ns, about 7.1 ns of it routing). The detailed net timing of the
same runs gives the arrival at every register. The stages above 9 ns on
either seed are:

.. list-table::
   :header-rows: 1

   * - Path
     - Seed 1 (ns)
     - Seed 2 (ns)
   * - selection of the winning combination and its set
     - 9.52
     - 9.90
   * - products of the kept combination
     - 9.28
     - 9.90
   * - association stage 1, records through the deadline test
     - 8.68
     - 9.41
   * - association stage 6, pair bits and fitting options
     - 8.95
     - 9.30
   * - association stage 7, row counts
     - 8.59
     - 9.23
   * - association stage 11, set bit of the rank and decode
     - 8.48
     - 9.15

The products start at the registered combination and take 3.07 ns in the
multiplier, so the route from the select of the positions to the multiplier
decides them. Every one of these paths is a stage of the 23 that the schedule
needs, so a faster unit needs less logic or shorter routes per stage rather
than more stages.

Verification
------------

``tb/unit/seg/run.sh`` regenerates ``tests/cases/seg_unit.txt`` with
``tb/unit/seg/make_seg_cases.py`` and compares it with the committed file. The
generator takes the expected candidates and segments from the model's own
functions (``find_peaks``, ``plateau``, ``associate`` with ``below = 1``,
``combinations`` and the fit), after the store rule above and with the
deadline ``(t0 & ~1) + 20``. The testbench runs one ``seg_sl`` per superlayer
on the same input, drives the scan in the order above and each hit from its
release cycle ``2 (S + 6)``, one per cycle, in file order. Its schedule counts
crossings without the wrap, while the unit sees the 12-bit ``bx``. A candidate
sees the hits that the model's rule puts in the store before its read, and
each hit is passed to the model as released four cycles before the testbench
drives it, because the testbench leaves out the vote generator's four cycles.
The testbench then runs again on a copy of the case file with one expected
chi2 changed, and must fail.

.. list-table::
   :header-rows: 1

   * - Group
     - Contents
   * - ``peaks``, ``corners``
     - tie in position and on the diagonal, peaks of equal position ordered by
       slope, extra peaks in both slots, the three-bin plateau (peak at slope
       bin 3, span 1 to 3), a bin below threshold, peaks at both plane corners
       and next to the scan cycle boundaries
   * - ``track``
     - four hits at x = 20661, 20740, 20850, 20899, also checked against the
       hand-computed chi2 648, ``x_ref`` 20788 and ``tan`` 133
   * - ``overflow``
     - both left-right options in every layer and the widest pruning tolerance,
       more than 8 combinations
   * - ``full``
     - 4 candidates per superlayer, each with its own track
   * - ``cell``
     - a four-hit muon whose layer-2 cell takes two more hits, stamped one and
       two crossings after the muon's with fine times 2 above and 2 below, and
       the segment must keep the muon's own hit
   * - ``forward``
     - two hits of one cell in consecutive cycles, the second turned away by
       the first and two older hits (the ``cell`` group has hits of one cell
       two cycles apart)
   * - ``caps``
     - a third kept hit in layer 0 (event 2), a fourth hit in a cell with three
       blocked places (event 6) and a scan word 20 cycles after the scan start
       (event 7)
   * - ``cut``, ``after``
     - ``rst`` for three crossings while the lanes of ``cut`` are busy, and the
       first hit of ``after`` driven in the first cycle after the reset,
       ``after`` fully checked
   * - ``held``, ``wrap``
     - two hits of a layer-2 cell that no later hit displaces, and 4088
       crossings later a four-hit track whose own hit in that cell has the
       larger drift. Read with their 12-bit stamps, the held hits would be
       kept instead of it and raise event 2.
   * - ``random0`` to ``random23``
     - random planes with up to 11 noise bins per slot, up to three tracks per
       slot (some with three hits), noise hits with lane starts 1 to 24
       crossings after their stamps and some in cells that already hold a hit,
       random threshold, cut and tolerance

Every checked group is compared for its candidates and their cycle
(s + 9 + idx at the association input), its segments and their cycle
(s + 29 + idx), and events 1 and 2. Event 0 is compared per group at the end
of the run, because its pulses may drain later, and events 6 and 7 as totals
over the run.

Not covered: long runs, the unit together with ``hist_plane`` and
``vote_gen``, line coverage, and upsets in the RAMs, which only the lockstep
of ``runs/seg-ram-f66f4ab.md`` placed.
