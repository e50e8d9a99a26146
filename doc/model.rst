Reference model
===============

The Python package ``model/dtt`` computes, from the words of the 16 input
lanes, the output frame of every crossing exactly as the board must send it.
The vote path and the histogram ways are modelled cycle by cycle, because the
words that they skip or drop change the planes. Everything after the planes
follows from rules, so the model scans every slot once all vote words are
known, and then fits, cancels ghosts, matches and ranks. It uses only the
standard library and numpy, and a 120,000-crossing run at the design
background takes about 90 s.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``geometry.py``
     - units, sizes, schedule offsets, way mapping and caps
   * - ``secded.py``
     - the two Hsiao codes
   * - ``projection.py``
     - projection table, its packing and the two memory images
   * - ``fitconst.py``
     - layer sets, fit weights, chi-square scales and the fit arithmetic
   * - ``lanes.py``
     - lane words, front-end queue, receiver and word lock
   * - ``pairs.py``
     - the pair rule, hit store and vote masks without cycles, the words of a
       hit, and ``RuleVotes``, which lands every word of the pair rule
   * - ``votepath.py``
     - release, pair stage and hit store of the vote generator, and the word
       mask of a step
   * - ``tablepath.py``
     - the vote generator's hit table, word selection and ports cycle by cycle,
       and the rule by which the ways take the words (owned with the vote
       generator)
   * - ``trigger.py``
     - planes from the landed words, peaks, association, fit, ghosts,
       matching, frames and counters
   * - ``generator.py``, ``scenarios.py``
     - muons, stubs, noise, bursts and the named review stimuli
   * - ``cases.py``
     - reader, writer and checker of the case format
   * - ``ring.py``
     - the histogram as SECDED words in the ways, for tests
   * - ``evaluate.py``
     - truth matching, for the figures only

The scripts are ``model/gen_constants.py``, ``model/make_cases.py``,
``model/check_cases.py``, ``model/dump_core.py`` and ``model/figures.py``. The
tests run with ``python3 -m pytest -q model/tests``. The test of the generated
package builds it with Verilator and fails when Verilator is missing.

Time base
---------

Cycle numbers are ``C = 2 bx + ph`` in the 80 MHz processing clock, unwrapped
in the model. Crossing t0 belongs to the slot group whose first crossing is
``t0g = t0 & ~1``, with ``G = t0[5:1]``, slot-in-group ``t0[0]`` and ring turn
``t0[6]``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Release of a hit of lane start S
     - ``E(S) = 2 (S + 6)``, one hit per cycle in ascending (S, lane)
   * - Deadline
     - ``DL(t0) = (t0 & ~1) + 20``
   * - Pair vote for t0
     - only when ``max(S_A, S_B) <= DL(t0)``, otherwise a late pair vote
   * - Stored hit A live for a new hit B
     - ``S_B <= T_A + 20``
   * - Association of a hit for t0
     - only when ``S <= DL(t0)``
   * - First vote word of a hit, issued into its way
     - ``E + 6`` at the earliest for its own words, ``E + 8`` for a widening
   * - Scan start of the group
     - ``s = 2 t0g + 60``
   * - Scan read of the word of position group pg
     - ``R = s + pg[2:1]``; a vote word is issued only before R, in a cycle
       in which its way does not read
   * - Result of candidate idx
     - cycle ``s + 29 + idx``

A hit at the deadline (``S = t0g + 20``) is released at ``s - 8`` and issues
its first word at ``s - 2`` at the earliest, so only its words for position
groups 2 to 7 can reach the group when a second hit of that crossing is
released before it. ``model/gen_constants.py`` writes
these offsets for the RTL.

Vote path and ways
------------------

The trigger runs each superlayer's hits through the cycle model of its vote
path:

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``TablePath(sl).run(hits)``
     - vote words ``VoteWord(cycle, way, addr, turn, t0g, pg, layer, mask,
       port)`` in issue order, with ``cycle`` the unwrapped cycle in which the
       word is issued into its way and ``port = way & 7``. The object keeps
       ``.counters`` (``late_pair_votes``, ``store_overflow``,
       ``skipped_words``, ``pairs`` and others), ``.hits`` in release order and
       ``.pairs``.
   * - ``tablepath.land(words)``
     - every word, after checking that each is issued before its read, in a
       cycle in which its way does not read, one per way and cycle; the
       ``Counter`` of dropped words is always empty

The planes of a superlayer are built from the landed words alone. Every hit in
``.hits`` goes to association, paired or not and stored or not.
``TriggerModel(config, vote_path, land)`` takes other models with the same
calls, which the figures and tests use.

The pair rule of ``pairs.py`` is the same rule without cycles, and the tests
hold the vote path to it. The late pair votes and store overflows must be
equal, and the planes must equal the pair rule's when no word is skipped or
dropped, or lie inside them otherwise. ``RuleVotes`` lands every word of the
pair rule six cycles after its hit's release, which the case writers use for
property checks that must not depend on the vote path, and the figures give
its efficiency beside the vote path's.

A histogram word holds one layer's flags for one slot group and one position
group ``pg = b >> 3``. Bit ``32 i + 8 s + p`` is slot-in-group i, slope bin s
and bin ``8 pg + p``. A superlayer has 16 ways of 64 words:

``way = 8 ((pg[2:1] + G) mod 2) + ((4 pg[0] + l + 2 G + 3 pg[2:1]) mod 8)``,
``addr = {G[4:0], pg[2]}``

In scan cycle k (0 to 3) the scan reads pg 2k and 2k + 1 of every layer. Those
8 words lie in 8 different ways, and each way serves exactly 2 scan reads per
group. The mapping repeats every four groups.

Peaks, association and segments
-------------------------------

The plane of a group is 2 slots by 4 slopes by 64 bins. The peak rule and the
plateau span are those of the specification. The first two peaks of each slot
in position order, by bin and then slope, become candidates of rank 0 and 1,
and further peaks are counted. Candidates are taken slot 0 first, so the index
``idx = 2 i + rank`` fixes the cycle of each result.

A hit is associated with candidate (t0, b, span) for a left-right choice when
its range for that choice and some slope bin of the span reaches any bin from
``b - 1`` to ``b``. Only the hits that the association store keeps take part
(``association_store``: three places per cell in release order, a hit with
``S > DL(T)`` never stored, and a stored hit A holding its place while
``S - T_A <= 30``), and candidate idx sees only those released by cycle
``s + 2 + idx``, when it reads the store. At most two hits per layer are kept,
in ascending (T, f, c), and at most 8 combinations are fitted, as in the
specification.

A segment is dropped as a ghost when another segment of its superlayer from 16
crossings before up to its own crossing shares three hits and is better. Later
segments are not waited for.

Generated constants
-------------------

``model/gen_constants.py [--out DIR]`` writes ``rtl/gen/`` and nothing else,
and each file starts with a line that says so. Its output depends on no seed,
so ``make constants`` can compare a fresh copy with the committed one.

.. list-table::
   :header-rows: 1

   * - Item in ``dtt_constants_pkg``
     - Contents
   * - ``secded64_check``, ``secded64_decode``, ``SECDED64_*``
     - the (72, 64) code with the ring turn as a 65th data bit
   * - ``secded29_check``, ``secded29_decode``, ``SECDED29_*``
     - the (36, 29) code
   * - ``SCHED_*``
     - the offsets of the time base above
   * - ``HIST_WAY [G[1:0]][pg][layer]``, ``hist_way``, ``hist_addr``
     - the way mapping
   * - ``HIST_SCAN_WORD [G[1:0]][k][way]``
     - the word that each way reads in scan cycle k, as
       ``{valid, pg[2:0], layer[1:0]}``
   * - ``hist_bit``
     - the flag index ``32 i + 8 s + p``
   * - ``FIT_A``, ``FIT_B``, ``FIT_R``
     - fit weights and chi-square scales

The ``SCHED_`` and ``HIST_`` prefixes keep the names apart from
``dtt_pkg``, because several units import both packages.

The (72, 64) code uses all 56 weight-3 columns of 8 check bits and the 8
rotations of ``0x1f`` as weight-5 columns, which gives every check bit 26 data
bits. The ring turn enters with the all-ones column ``8'hff``. A word written in
the other turn therefore has syndrome ``8'hff``, which is even and never a
column, and reads as uncorrectable. The histogram's scan write-back relies on
this column, because it writes the zero word of the next turn with the check
bits all equal to the turn.

The (36, 29) code uses 29 of the 35 weight-3 columns of 7 check bits, picked to
balance the rows (12 or 13 data bits per check bit).

Both decoders behave alike:

- syndrome zero gives the data unchanged
- a syndrome of weight 1 is a check-bit error, so the data is unchanged and
  ``corrected`` is set
- a syndrome equal to a data column flips that bit and sets ``corrected``
- any other syndrome sets ``uncorrectable`` and returns zero data, so a unit
  that reads an uncorrectable word as zero needs no further masking

The projection table covers the closed slope range of each bin, ``[-1 + s/2,
-1/2 + s/2]``, at the reference plane, widens it by 16 u on each side and
takes the bins by floor division. The generator asserts for every entry that
each end moves at most once and by +1 (right) or -1 (left). The memory files
start with a ``//`` comment line, which ``$readmemh`` in Verilator, Icarus and
Yosys skips.

The fit weights follow the specification, with the layer sets numbered 0 to 4.
Rounding is half up. ``FIT_R`` is ``logic [15:0]``.

Rules the model fixes
---------------------

The specification leaves a few choices open. The model takes the smallest
choice that keeps the model and the RTL equal, and the RTL must follow it.

.. list-table::
   :header-rows: 1

   * - Point
     - Rule in the model
   * - Order of receipt
     - "Newly received" means later in the order of (S, lane). The live rule and
       the store cap are applied in that order.
   * - Late pair votes
     - counted once per pair and crossing of its range that fails the deadline
   * - Hits for association
     - every released hit that the association store keeps, paired or not and
       stored in the vote generator's store or not
   * - Options
     - a kept hit gives an option only for the left-right choices for which it
       is associated, in the order of the specification
   * - Ghost comparison
     - against every fitted segment in the window, including ones that are
       dropped themselves
   * - Superlayer-1 primitive
     - position is the segment's own reference position
   * - More than two primitives
     - the rest of a crossing are counted (``primitives_not_sent``)
   * - Decoder names
     - ``secded29_decode`` returns ``secded29_dec_t`` with the fields of
       ``secded64_dec_t``

The histogram is kept per absolute crossing rather than as a ring of 64 slots.
In fault-free operation the two are equal, because no landed word reaches a
slot after its scan. ``ring.py`` replays the landed words at their handover
cycles and the scans at ``s`` through 16 ways of 64 SECDED words with the ring
turn, and two unit tests check that its scans equal the model's planes, also
when the clear write of a group is lost (the stale words then read as
uncorrectable and zero). The trigger itself does not use the ring, so its
``ecc_uncorrectable`` stays zero, and the clear sweep is not modelled.

Receiver
--------

The model takes the words after word lock. A head followed at once by a tail
gives a hit. The stamp is extended to the latest crossing at or before S that
matches its 9 bits. The error counters are per lane:

.. list-table::
   :header-rows: 1

   * - Counter
     - Cause
   * - ``sync``
     - an idle-type word without the pattern 1101
   * - ``count``
     - an idle of the wrong type for the crossing or with the wrong count
   * - ``tail_without_head``
     - a tail not preceded by a head, dropped
   * - ``head_without_tail``
     - a head followed by any word other than a tail, dropped
   * - ``parity``
     - a hit with an odd number of ones in its 20 payload bits, dropped

Word lock needs 4 consecutive words that equal the idles of consecutive
counts. The unit test checks that no wrong rotation of a 5,000-word idle stream
ever locks. Note that the sync pattern and an idle type alone are not enough:
at a rotation of 4 bits the idle stream shows them in up to 5 consecutive
words, so a lock rule must also check the counts or ask for more than 5 words.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - Meaning
   * - ``late_pair_votes_slN``
     - pair crossings that fail ``max(S_A, S_B) <= DL(t0)``, from the vote path
   * - ``store_overflow_slN``
     - hits not stored because both places of the cell hold live hits
   * - ``skipped_words_slN``
     - vote words not built because they can no longer be issued before
       their scan read
   * - ``way_drops_slN``
     - vote words that the ways drop, always zero since the ways take every
       issued word
   * - ``extra_peaks_slN``
     - peaks beyond two in a slot
   * - ``combination_overflow_slN``
     - combinations beyond the first 8 of a candidate
   * - ``ghosts_dropped_slN``
     - segments dropped by ghost cancellation
   * - ``primitives_not_sent``
     - primitives beyond the best two of a crossing
   * - ``link_*``
     - receiver errors, summed over lanes
   * - ``ecc_uncorrectable``, ``primitives_not_ready``
     - always zero, because the model injects no upsets and every result is
       on time by construction

Generator
---------

Muons are straight lines through both superlayers with a position uniform over
the chamber at the reference plane of superlayer 0 and tan theta uniform in
[-1, 1). Superlayer 1's reference plane is 5730 u above. The hit of a layer is
in the cell whose wire is nearest, with drift equal to the horizontal distance
to the wire, which is the geometry the trigger assumes. The drift time is
smeared by a Gaussian and clipped to 0 to 511 u.

.. list-table:: Design background
   :header-rows: 1

   * - Source
     - Rate
     - Hits per crossing and superlayer
   * - Muons
     - 1/40 per crossing
     - 0.09
   * - Pileup stubs (a line through two adjacent layers)
     - 0.05 per crossing and superlayer
     - 0.10
   * - Noise (single hits, uniform in layer, column and fine time)
     - 0.8 per crossing and superlayer
     - 0.80

The drift-time resolution is sigma = 4 u (3.1 ns, 0.16 mm). Every layer is 95 %
efficient, so 81 % of the tracks have four hits and 17 % three. The measured
total is 0.99 hits per crossing and superlayer.

The front end of a lane is ready to send a hit at ``T + 1 + j``, where j is
drawn uniformly from 0 to 2 for each hit, so an empty queue starts the head at
most 2 crossings after the end of the stamp crossing. A hit waits behind the
hit ahead of it, which holds the lane for 2 crossings. Hits leave in the order
in which they are ready.

.. list-table:: Scenarios
   :header-rows: 1

   * - Name
     - Stimulus
   * - Design background
     - the rates above
   * - Full-lane burst
     - every lane of both superlayers carries 8 hits with stamps 2 apart, each
       starting 2 crossings after its stamp, columns in a band of 8 so that
       every hit pairs
   * - Queued burst
     - 8 hits on every lane of superlayer 0, stamped within 4 crossings, so that
       the queue pushes the later ones beyond the front-end bound
   * - Clustered shower
     - every tube of columns 0 to 7 and 32 to 39 of superlayer 0 fires once,
       with stamps uniform over 16 crossings, through the front-end queue

Case files
----------

``python3 model/make_cases.py`` (``make cases``) rewrites every case in
``tests/cases/`` that the model writes. Each case follows the shared case
format. The model's writer puts one comment line at the top of ``setup.txt``,
writes the four processing registers by name and checks every crossing
exactly, from the first stim line to 64 crossings after the last. The model
appends those 64 crossings of idles itself. For three cases the script also
checks the property that the case is for, and it exits with an error after
writing every case when the model does not give it. The cases are written
from the model as it is, so they still hold the model's frames when a
property fails.

.. list-table:: Register values of the committed cases
   :header-rows: 1

   * - Register
     - Value
   * - ``THRESHOLD``
     - 4 (3 for ``review_mirror_ghost``)
   * - ``CHI2_CUT``
     - 256 u^2
   * - ``PRUNE_TOL``
     - 48 u
   * - ``MATCH_WINDOW``
     - 256 u

.. list-table:: Cases that the model checks
   :header-rows: 1

   * - Case
     - Contents
   * - ``idle``
     - idle words only
   * - ``single_muon``
     - a four-hit muon in both superlayers
   * - ``muons_noise``
     - 320 crossings of design background with muons at 1/25, across the count
       wrap (first count ``f00``)
   * - ``full_lanes``
     - the full-lane burst
   * - ``link_errors``
     - a bad sync field, a tail without head, two heads without tail and a
       parity error, then a muon
   * - ``review_vertical_871mm``
     - vertical muon at x = 871 mm, crossing 1000
   * - ``review_noise_pair``
     - hits in the first two layers, column 5, stamps 100 and 110
   * - ``review_drift16_last_slot``
     - a vertical muon at a cell edge at crossing 103, whose two odd-layer hits
       drift 511 u and start 3 crossings after their stamp
   * - ``review_mirror_ghost``
     - muon at x = 1034.6 mm, tan theta = -0.22, threshold 3
   * - ``review_five_hits_one_crossing``
     - the drift-16 muon at crossing 201, whose layer-3 hit starts in crossing
       219 as the fifth hit of superlayer 0 in that crossing
   * - ``review_four_peaks_one_group``
     - two muons at bins 58 and 62 in crossing 0x240 and two at bins 50 and 54
       in crossing 0x241, which must give candidates in slot order (58, 62,
       50, 54) and four matched primitives
   * - ``track_five_hits``
     - five hits of one track in column 48 of superlayer 1 at crossing 0x242,
       two of them in layer 1, which must give no late pair vote or skipped
       word and a four-hit segment
   * - ``muon_cell_repeats``
     - a four-hit muon in superlayer 0 at crossing 0x240 and two more hits in
       its layer-2 cell, stamped 1 and 2 crossings later with fine times 2
       above and 2 below, which the muon's segment must not take

.. list-table:: Hits of ``track_five_hits``, with t0 = 0x242
   :header-rows: 1

   * - Layer
     - T - t0
     - Fine time
     - S - t0
   * - 1
     - 6
     - 24
     - 7
   * - 1
     - 7
     - 21
     - 9
   * - 2
     - 7
     - 18
     - 9
   * - 0
     - 10
     - 29
     - 11
   * - 3
     - 10
     - 3
     - 13

The other cases that ``make_cases.py`` writes (resets, drifting lanes, ECC
injection and clock loss) use the top-level testbench's own commands and are
described with the testbench.

A long run is written outside the repository with
``python3 model/make_cases.py --long build/model/long --crossings 50000 --seed 1``.
``python3 model/check_cases.py FOLDER ...`` reruns the model on case folders and
compares every line of ``expect.txt``, and ``model/tests/test_units.py`` does
the same for every case above.

``python3 model/dump_core.py CASE OUT`` writes the processing core testbench's
inputs and expected outputs. Besides ``core_in.txt``, ``core_expect.txt`` and
``core_pairs.txt`` it writes ``core_votes.txt``, one line per vote word
(superlayer, issue cycle, way, address, turn, t0g, pg, layer, mask, landed),
and ``core_expect.txt`` carries the skipped words and way drops per superlayer.

Figures
-------

``make figures`` runs ``python3 model/figures.py --out runs/model``, which
writes two records. Each names its command, its commit and the vote path
that it ran with.

``runs/model/background.md`` has the right-crossing efficiency of four-hit
superlayer tracks at the design background on seeds 1, 2 and 3 with 120,000
crossings each, overall and by slot-in-group, the efficiency of the pair rule
with every word landed, the lost tracks by stage, the vote words, skipped
words and late pair votes, the lead of each word before its scan read, the
false primitives, the candidates and combinations and
all counters. A track counts as found when a sent primitive of its crossing
holds a segment of its superlayer within 512 u of the true position. A false
primitive holds no such segment for any muon of its crossing. The options
``--comb-cap``, ``--cand-per-slot`` and ``--hits-per-layer`` are for studies
and add their values to the record's name.

``runs/model/bursts.md`` has the vote words, skipped words, late pair votes
and store overflows of the
full-lane burst, the clustered shower and
the queued burst, and the efficiency for a muon beside the full-lane burst at
offsets from 4 crossings before its start to 80 after it.

Known weaknesses
----------------

- The ring turn is not yet on an odd-weight column. With the all-ones column,
  a stale word with one upset decodes as a corrected current word for 16 of
  the 72 bits, and ``test_stale_word_with_one_upset_reads_as_zero`` fails.
  Moving the column to ``8'h7f`` is one line in ``secded.py``, and the scan
  write-back of the histogram must then take ``SECDED64_TURN`` as its check
  bits.
- At threshold 3 the mirror-ghost muon still gives a false primitive, and
  ``test_mirror_ghost_threshold3`` fails. Its three-hit mirror segment lies 3
  crossings before the muon, and the ghost window ends at the segment's own
  crossing, so the better segment of the muon is not yet fitted when the
  mirror must leave.
- For the same reason more than half of the sent primitives at the design
  background are false, most of them three-hit segments a few crossings
  before a muon (``runs/model/background.md``).
- The right-crossing efficiency at the design background is 95.62, 95.42 and
  95.47 % on seeds 1 to 3 (``runs/model/background.md``), which meets the
  target with about half a point of margin. The pair rule with every word
  landed keeps 96.28, 96.00 and 96.07 %, and each cycle between release and
  issue costs about 0.3 points (``runs/vote-path-capacity.md``).
- A muon beside the full-lane burst is lost at offsets up to 16 crossings
  after the burst's start, while the burst's words fill the table and its
  hits queue on the muon's lanes (``runs/model/bursts.md``).
- Late pair votes are not zero at the design background. With the deadline at
  ``(t0 & ~1) + 20``, a hit of slot 1 at k = 15 must start within 4 crossings
  of its stamp, so a hit queued behind one other can already lose its oldest
  crossing.
- About half of the candidates at the design background have more than 8
  combinations.
- The order of receipt (S, lane) is a rule for the RTL too. A merge that takes
  lanes round robin in arrival order can pair differently from the model when a
  hit overflows the store and a partner on another lane arrives out of that
  order.
