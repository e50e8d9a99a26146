Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. A second pass over the plan added the cases D16 to D21,
D22 was found by the vote generator's unit testbench, D23 by the schedule
of the segment finder against the correlator's window, D24 by the
synthesis of the whole design, and D25 by two independent estimates of the
least logic that the required rates need, which a third pass tried to
break. Revision 2 of the plan, which sizes the vote path for the mean rate
and adopts the shorter schedule, went through one more review pass against
its budgets, which added D26 to D30. Revision 3 replaced the vote
generator's builders and the histogram's vote queues after D31, and one pass
given only the requirements and the revised plan added D32 to D37.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. A row whose cover is marked
"open" is listed in the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A vertical muon at x = 871 mm, crossing 1000, fills bin 20 in slope bins
       1 to 3. The tie rule leaves the plateau's end as the only peak and
       pairwise pruning rejects every left-right choice.
     - serious
     - Votes cover each slope bin's whole range, a candidate carries the
       plateau's slope span and pruning uses the span.
     - ``test_vertical_871mm`` (model); case ``review_vertical_871mm`` at the pins, a known miss until the segment finder meets its schedule; efficiency in ``runs/model/background.md``
   * - D2
     - Hit A (layer 1, column 5, stamp 100) pairs only when hit B (layer 2,
       stamp 110) arrives, and A's votes for crossings 84 to 91 land in groups
       already scanned.
     - serious
     - A hit votes only for the crossings it shares with a partner, and a new
       partner adds only new crossings.
     - ``test_noise_pair`` (model); case ``review_noise_pair``, which passes at the pins
   * - D3
     - With lanes serving 8 columns of every layer, the layer-2 and layer-4
       hits of a vertical track share a lane and the second lands after its
       group's scan.
     - serious
     - Lanes are mapped by layer, the latency is derived in 80 MHz cycles, the
       arrival margin sits before the scan and the first slot of a group goes
       first.
     - ``test_drift16_last_slot_within_bound`` and ``test_drift16_last_slot_beyond_bound_is_late`` (model); case ``review_drift16_last_slot``, a known miss at the pins; measured cycles in the specification's latency table
   * - D4
     - A table indexed by slope needs 8 lookups per cycle in the burst, and the
       backlog grows by 2 hits per crossing.
     - serious
     - The table is indexed by layer and fine time, one read serves every slope
       and both left-right choices, two copies serve two hits per cycle.
     - full-lane burst in ``runs/model/bursts.md`` (no late vote); in the RTL the burst is a known miss (``unit-vote-burst``), see D22
   * - D5
     - Two candidates of 16 combinations per slot fill the fit lanes exactly.
     - serious
     - At most 8 combinations per candidate in a fixed order, overflow counted,
       so a slot group needs 128 of 256 fit slots.
     - combination statistics in ``runs/model/background.md``; the segment finder's unit testbench fits a candidate with more than 8 combinations and 16 candidates in one group
   * - D6
     - An upset in a frame FIFO pointer, or a reset of one side alone, shifts
       every later primitive by a fixed number of crossings.
     - serious
     - FIFO pointers are triplicated, every frame carries its crossing and the
       reader checks it, both sides of a dual-clock FIFO reset together.
     - frame-crossing check, stale and missing frames, and resets in mid-traffic in ``tb/unit/corr``; fault injection on FIFO pointer bits is open
   * - D7
     - Three copies fed from one vote have equal inputs and synthesis merges
       them.
     - serious
     - Each copy is its own instance with keep_hierarchy and keep on its
       flip-flops, and each copy has its own reset net.
     - ``make check-tmr`` counts the copies after synthesis, and
       ``make check-tmr-negative`` shows the count failing on a netlist built
       without the attributes.
   * - D8
     - The DELAYF tap counter cannot be triplicated, and an upset of tap bit 6
       moves the sampling point by 64 taps for the rest of the run.
     - serious
     - Bit slip and word phase are in fabric and triplicated, the DELAYF is
       reloaded to the voted tap after repeated errors, and its exposure is
       listed as unprotected.
     - ``tap_upset`` in ``tb/unit/link`` (an upset of tap bit 6 followed by one reload to the voted tap)
   * - D9
     - An upset in the scan write-back leaves a valid word that ORs into the
       same slots 64 crossings later.
     - serious
     - The check bits cover the ring turn on an even-weight column, so a
       leftover word decodes as uncorrectable and reads as zero.
     - ``test_ring_reads_a_missed_clear_as_zero`` (model) and the stale words of ``ecc`` in ``tb/unit/hist``; fault injection on the scan write-back is open
   * - D10
     - Edge clocks take only their own side's PLLs, so one PLL cannot serve
       both sides.
     - moderate
     - Two PLLs. The right one takes the timing pair and makes the processing
       clock.
     - ``dtt_top`` instantiates two EHXPLLL; the first place-and-route run is open because the design does not fit
   * - D11
     - A muon at x = 1034.6 mm with tan theta = -0.22 leaves a three-hit mirror
       segment with chi2 0 at crossing T + 5 at threshold 3.
     - moderate
     - Ghost cancellation over 16 crossings before to the end of the slot
       group, by hit count and then chi2.
     - ``test_mirror_ghost_threshold3`` (model) is an expected failure: the mirror segment lies in the slot group before the muon's, so D17's window cannot reach it
   * - D12
     - The burst was sized on the mean words per hit, but hits cost 5 to 10
       words.
     - moderate
     - The model measures the distribution and the queue depth, oldest slot
       groups go first, and a fourth way per bank remains the fallback.
     - words per paired hit (mean 6.8, maximum 12), expansions and way-queue depth in ``runs/model/bursts.md``
   * - D13
     - ecpmulti chains the operational image's boot address to the golden
       image, so a requested reload boots the control-only build.
     - moderate
     - The operational image's boot address points at itself, and the flash
       script writes the packed image back over the boot address that
       ecpmulti changes.
     - ``flow/check_flash.py`` reads the boot address of each image and
       ``flow/check_flash_negative.sh`` shows it rejecting an operational
       image that points at the golden one (``make golden``); the real
       operational image is not assembled until the design fits
   * - D14
     - A bus write between the scrubber's read and write-back of the same
       table word is overwritten.
     - moderate
     - Write back only corrected words and cancel on an address match.
     - ``scrub`` in ``tb/unit/vote`` (a bus write right after a scrub read), seen to fail with the cancel removed
   * - D15
     - The plan's units sum to about 64,000 LUTs against the requirements'
       estimate of 51,900.
     - moderate
     - The estimate is kept as the requirements give it. The specification
       derives the larger figure from the required rates.
     - the per-unit synthesis figures in the specification's Resources section
   * - D16
     - A shower fires every tube of columns 0 to 7 and 32 to 39 in 16
       crossings. With banks of 8 adjacent positions one bank gets about 224
       word writes against 64 free accesses, and on-time votes are dropped.
     - serious
     - Words are interleaved over all 16 ways of the superlayer by slot
       group, position group and layer, so neighbouring cells and consecutive
       slot groups use different ways.
     - ``test_way_mapping_spreads_a_clustered_shower`` (model) and the clustered shower in ``runs/model/bursts.md``
   * - D17
     - Ghost cancellation up to 3 crossings after a segment needs the next slot
       group's segments, which are not fitted when slots 1 to 3 must leave.
     - serious
     - The window ends at the segment's own crossing, identically in the
       model and the RTL, so no segment waits for a later one.
     - the ghost cases in ``tb/unit/corr``; the model's efficiency in
       ``runs/model/background.md``
   * - D18
     - Nothing loads the board's crossing counter, so after a reset of the
       board alone stamps and primitives are offset by an unknown count.
     - serious
     - The counter is loaded from a reference lane's front-end count plus its
       configured latency, and frames stay empty until the lanes agree.
     - the counter load in ``tb/unit/ctrl``; at the pins ``idle`` and ``review_noise_pair`` pass with every frame in its own crossing
   * - D19
     - Stamps 0, 3, 6 and 9 in four layers need six table expansions for four
       hits, more than two lookups per cycle allow in the burst.
     - serious
     - Each hit keeps its table entry in the hit store, so a widening needs no
       table read, and the expansion logic is sized for two expansions per
       hit.
     - ``widen`` in ``tb/unit/vote`` (stamps 0, 3, 6 and 9); the burst is a known miss, see D22
   * - D20
     - One upset in the last flip-flop of a domain's reset synchronizer clears
       all three copies of that domain's protected state.
     - serious
     - Each copy has its own reset synchronizer and reset net. Unprotected
       logic takes a voted reset.
     - ``tmr_reg`` takes one reset net per copy and the reset sequencer has three synchronisers per domain (``tb/unit/ctrl``); fault injection on the synchroniser flip-flops is open
   * - D21
     - One type-field error starts a DELAYF reload that samples off-centre for
       about 40 crossings, and each new error restarts it.
     - moderate
     - Reload only after repeated errors within a window. During the sweep new
       errors are ignored and the lane's words discarded, and sync is checked
       before hits are accepted again.
     - ``type_error`` and ``burst`` in ``tb/unit/link`` (one error gives one event and no reload; an error burst gives one reload and one sweep)
   * - D22
     - In the full-lane burst a superlayer needs about 28 vote words per
       crossing, but the vote generator reaches the histogram through two
       ports of one word per cycle, 4 words per crossing, and hands a hit's
       first word over 12 cycles after the hit against the 5 that the
       schedule leaves. A clean muon at the last slot of its group loses
       votes.
     - serious
     - The vote path is sized for the mean rate with margin (four word
       ports, 8 words per crossing), hits are released in (S, lane) order at
       a fixed cycle after their start, the first word leaves 5 cycles after
       the release, and a word past its group's cutoff is skipped and
       counted. The model reproduces the vote path and the ways cycle by
       cycle, so the skips are the same in both.
     - ``muon_last_slot``, ``five_hits`` and ``burst`` in ``tb/unit/vote``
       (skip counts equal to the model's); ``track_five_hits`` at the pins
   * - D23
     - After the scan start of a group 27 cycles remained to the first
       output bit, and the segment finder raised ``group_done`` 56 cycles
       after it, so no primitive reached the pins.
     - serious
     - Slot groups of two, a scan of four cycles starting 60 cycles after
       the group's first crossing, the first two peaks of a slot in position
       order, association of bins b - 1 to b, all 8 combinations of a
       candidate fitted at once, and ghosts only before the segment. The
       segment finder delivers candidate ``2 i + rank`` in cycle
       ``s + 29 + 2 i + rank`` and the frame reaches the framer 3 cycles
       after the slot's last result.
     - the output cycles in ``tb/unit/seg`` and ``tb/unit/corr``;
       ``single_muon`` and the other primitive cases at the pins
   * - D24
     - The units need far more logic than the device has (168,885
       LUT4-equivalents at 4cef4a4 against 83,640).
     - serious
     - Open. Revision 2 sets a budget per unit. The units as built for it
       are over their budgets (figures in the specification's resources
       table).
     - open: synthesis report of each release; the full design cannot be
       placed
   * - D25
     - The targets of 48 crossings, 95 %, the burst without a late vote,
       SECDED and both superlayers on one board conflict on this device:
       the logic floors come to about 96,000 to 107,000 LUT4-equivalents.
     - serious
     - Revision 2 reads the burst as no lost hit: every hit is received,
       counted, spied and associated, and votes in every group still open
       when its words are built, while words past their group's cutoff are
       skipped and counted, as in the model. The vote path and the histogram
       are sized for the mean rate.
     - ``runs/architecture-bounds.md``; ``runs/model/bursts.md``
   * - D26
     - The last slot of a group has 2 cycles of slack for a drift-16 hit.
       With one hit paired per cycle, the fifth of five hits of one
       superlayer in one crossing misses its group's scan whatever the
       number of ways.
     - serious
     - The oldest stamp is paired first, a hit's oldest group is built
       first, ways serve the group next to be scanned first, and the 95 %
       target is measured in the model with exactly the skips of the RTL.
     - ``five_hits`` in ``tb/unit/vote``; ``review_five_hits_one_crossing``
       at the pins; the model's efficiency on three seeds
   * - D27
     - A word built just before its group's scan can wait in its way's
       queue until after the scan has read the word, and is then written to
       a cleared word and lost uncounted while the model keeps it.
     - serious
     - The ways have no vote queue (revision 3). The vote generator issues a
       word straight into its way only before the word's own scan read and
       only in a cycle in which the way does not read, and skips and counts
       a word that can no longer be issued. An assertion in every way checks
       that no vote is issued after its word's scan read.
     - ``cutoff`` and ``burst`` in ``tb/unit/hist``; the assertion in every
       top-level case
   * - D28
     - With candidates in position order across both slots, peaks of slot
       t0 + 1 at bins 50 and 54 enter association before those of slot t0 at
       58 and 62, and slot t0's second candidate is 3 cycles late.
     - serious
     - Candidates enter association by slot first and position second.
     - the candidate order in ``tb/unit/seg``
   * - D29
     - With an even-weight ring-turn column, a stale word with one upset is
       miscorrected into a current word for some data bits, and a bin at
       count 2 can reach the threshold.
     - moderate
     - Planned: an odd-weight turn column that no stored bit uses, a
       syndrome equal to it read as a stale word and every even syndrome
       uncorrectable. Not yet built; the histogram still uses the
       even-weight column.
     - open
   * - D30
     - The unit budgets add up to 66,500 LUT4-equivalents against the
       requirement's estimate of 51,900.
     - not adopted
     - The requirement's figures are estimates and the measured parts put
       several floors above them, so the budgets are ceilings toward which
       each unit is designed.
     - synthesis report per unit against both figures
   * - D31
     - At the design background the four-port vote path keeps 73.3 to
       73.6 % of four-hit tracks. Even an ideal scheduler that issues, each
       cycle, the four pending words with the earliest read of all released
       hits keeps about 93 %, because the four hits of a muon are released
       within a few crossings with 30 to 40 words.
     - serious
     - Revision 3: eight ports, port p for ways p and p + 8, words issued
       straight into the ways before their own read, and a table of 16 own
       and 16 widening places from which every free way takes the most urgent
       offered word.
     - ``runs/vote-path-capacity.md``; the model's efficiency on three seeds
       in ``runs/model/background.md``; ``unit-vote``
   * - D32
     - The place data of the hit table sit in distributed RAM without
       SECDED. A clean four-hit muon in superlayer 0 is written into own
       place 0, and in that cycle bit 4 of the place's group field flips in
       builder 0's copy alone, 45 to 61. The words that builder 0 builds go
       32 crossings late, and no primitive leaves in the muon's frame. The
       hit stores of the vote generator and the association have no SECDED
       either.
     - serious
     - The vote generator keeps its store and the place copies of every
       builder in three copies written together and voted at the read
       (``ram_lut_tmr``), which adds one logic level where SECDED would add
       five or six (``doc/spec/vote.rst``, Protected state). The segment
       finder keeps SECDED on its stamp copies and three voted copies of its
       records and delay lines, and the frame FIFO three voted copies
       (segment finder and correlator sections).
     - ``unit-ram``, ``unit-secded``; the count of TRELLIS_DPR16X4 per copy
       in ``make check-tmr``; the RAM upsets and directed upsets of
       ``make faults`` in ``runs/faults-ram-2ed012a.md``;
       ``runs/vote-ram-2f4e8e1.md``, ``runs/seg-ram-f66f4ab.md``
   * - D33
     - An upset in a place's base moves its words to groups up to 64
       crossings away: one bit sends votes to crossings not yet seen and
       keeps the place 56 crossings, another aliases the ring turn so the
       word is issued after its scan and lands in the next turn.
     - moderate
     - The histogram refuses and counts a word whose read is not 1 to 45
       cycles ahead of its issue, the longest lead of a legitimate word.
       This stops the turn alias and every vote to a crossing not yet seen.
       A word moved to an earlier group whose read is still ahead lands in
       the wrong crossing.
     - ``refuse`` in ``tb/unit/hist`` (words 46 to 53 cycles ahead); the
       move to an earlier group open
   * - D34
     - The vote generators' own parts come to about 16,000 LUT4-equivalents
       for two against their budget of 10,000, before release, pairing and
       the store.
     - moderate
     - Reported with the unit's measured figure against its budget. The
       histogram's budget gains the queues' share.
     - synthesis of ``vote_gen`` and ``hist_plane`` alone (unit sections)
   * - D35
     - The pick feeds back within one cycle: a place that wins a way in
       cycle n offers its next word in n + 1, so flags, the oldest group,
       the port decode, the pick and the grant return form a loop of 12 to
       14 logic levels.
     - moderate
     - Each place precomputes its next offer for either outcome of the
       grant from registers, so the loop is a select by the grant.
     - the vote generator alone out of context
   * - D36
     - With base ``(T - 15) & ~1`` crossing T - 16 cannot be held for odd T.
     - not adopted
     - A hit votes only for k = 0 to 15, so T - 16 is never a crossing of
       its window.
     - ``test_units.py`` pair-rule tests
   * - D37
     - A vote issued at R - 1 is followed by the scan read of the same word
       at R, and an upset in a word's way bits can send a vote to a way in
       its scan cycle.
     - minor
     - The read-modify-write forwards the vote into the scan read. A scan
       takes the way when both arrive, and the bank refuses and counts the
       vote, which its assertion also flags.
     - ``last`` and ``refuse`` in ``tb/unit/hist``
