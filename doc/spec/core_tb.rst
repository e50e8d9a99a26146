Processing core testbench
=========================

The core testbench runs the 80 MHz data path of both superlayers against the
reference model. A wrapper (``tb/core/core_top.sv``) instantiates, per
superlayer, ``vote_gen``, ``hist_plane`` and ``seg_sl``, and one
``correlator`` behind them, connected as in ``dtt_top``. The link receivers,
the PLLs, control and the output framer are left out. A C++ harness
(``tb/core/core_main.cpp``) plays the receivers and the crossing counter. It
compares the vote words, the histogram's scan words, the segments, the frames
and the event counts with the model, cycle by cycle where the interface fixes
the cycle.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/core/core_top.sv``
     - wrapper with flat configuration, lane, vote, scan, segment, frame,
       replay and event ports
   * - ``tb/core/core_main.cpp``
     - lane queues, crossing counter, reset and sweep, checks and report
   * - ``tb/core/run.sh``
     - build, checker self-test and one run per case
   * - ``model/dump_core.py``
     - turns a case folder into the core's inputs and the model's expected
       outputs

Wrapper ports
-------------

Arrays are indexed by superlayer first. Everything else is tied off as noted
under Stimulus.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``lane_valid``, ``lane_hit``, ``lane_pop``
     - 16 lanes
     - head of each lane queue, popped by ``vote_gen``
   * - ``vote_valid``, ``vote``
     - 2 x 4 ports of ``vote_t``
     - vote words from ``vote_gen`` to ``hist_plane``, never held
   * - ``assoc_valid``, ``assoc_hit``
     - 2, 2 x ``hit_t``
     - released hits from ``vote_gen`` to ``seg_sl``
   * - ``scan_valid``, ``scan``
     - 2 x 16 ways of ``scan_word_t``
     - scan words from ``hist_plane`` to ``seg_sl``
   * - ``seg_valid``, ``seg``
     - 2 x ``segment_t``
     - results of ``seg_sl``
   * - ``frame_valid``, ``frame``
     - ``frame_t``
     - frames from the correlator
   * - ``replay``, ``replay_seg_valid``, ``replay_seg``
     - 1, 2, 2 x ``segment_t``
     - segment inputs of the correlator when ``replay`` is set
   * - ``vote_evt``, ``hist_evt``, ``seg_evt``
     - 16 each
     - event pulses, superlayer 1 in the upper byte
   * - ``corr_evt``, ``sweep_busy``
     - 8, 2
     - correlator events and the histogram's sweep state

Stimulus
--------

``model/dump_core.py`` reads a case with the model's own reader, runs it
through ``run_case`` and writes four files into the case's build folder:

- ``core_in.txt`` holds the four processing registers, the checked range of
  crossings and one line per hit that the model's receiver decodes from the
  lane words (lane, layer, column, stamp T, fine time, lane start S and the
  crossing at which the hit is available).
- ``core_expect.txt`` holds the model's frame for every crossing of the range,
  every fitted segment (ghosts included and marked) and the counts listed
  under Events.
- ``core_votes.txt`` holds every vote word that the model's vote path hands
  over, with its cycle, way, address, turn, group, position group, layer,
  mask and a flag that is set when the model's ways land the word.
- ``core_pairs.txt`` lists the model's late pairs, for diagnosis only.

All crossings and cycles are unwrapped in the files. A cycle is numbered
``C = 2 bx + ph``. The harness drives ``bx`` as the front ends' count modulo
4096 and ``ph`` as 0 then 1 in each crossing.

A hit is placed at the tail of its lane queue in phase 0 of crossing ``S + 5``,
one crossing before its release at ``bx = S + 6``, phase 0. The latency can be
changed with ``RX_LATENCY`` (crossings from S) in the environment of
``run.sh``. The queues have no depth limit, and the head of each is shown on
``lane_valid`` and ``lane_hit`` until the vote generator pops it.

The run starts 640 crossings before the first stimulus line. Reset (``rst``
and all three ``rst_tmr`` nets) is asserted for the first 4 cycles, and
``clear_sweep`` is pulsed in the first cycle after reset, so the sweep also
tests an access in that cycle. The sweep must end before the scan of the first
checked group. The run ends 174 crossings after the last checked crossing, so
that event pulses that wait in the units' counters come out. The projection
table is the generated image, so the table load and read-back ports are tied
off, as are ``ecc_inject``.

Checks
------

Every check records each difference with its cycle. The case fails on any
difference, and the log lists the first 20 in cycle order and, per check, the
count and the first one. The result line names the earliest difference of
all checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - votes
     - In every cycle the words on the four ports of a superlayer equal, as a
       set, the model's words of that handover cycle (way, address, turn and
       mask). The port of a word is not compared.
   * - assoc
     - Every hit popped from a lane of a superlayer appears once on
       ``assoc_hit``, in the order of the pops and no later than 8 cycles
       after its pop.
   * - scan
     - Every scan word of the groups from ``(first - 48) & ~1`` to
       ``(end + 16) & ~1`` leaves exactly once, in cycle
       ``2 t0g + 63 + (pg >> 1)`` on the way of its group, position group and
       layer. Its flags equal the OR of the masks of the model's landed words
       for that word.
   * - segments
     - The result of candidate ``idx = 2 i + rank`` of the group scanned from
       ``s`` leaves in cycle ``s + 29 + idx``, which is ``2 t0 + 89 + rank``.
       Every RTL segment must equal the model's segment of its superlayer and
       cycle in every field, and every model segment, ghosts included, must
       arrive.
   * - frames
     - One frame per crossing, valid no later than ``2 t0 + 93``
       (``bx = t0 + 46``, phase 1), equal to the model's frame. A crossing
       outside the range must carry the empty frame.
   * - lanes
     - Every hit is popped by the end of the run, and a pop of an empty lane
       stops the run.
   * - sweep
     - ``sweep_busy`` falls before the scan of the first checked group.

The 16 crossings before the range are not compared as frames, because the
model fits segments there but frames none. The landed flag of a word is
checked through the scan words, because the histogram does not show which
words it writes.

Events
------

Event bits are counted from the cycle in which ``sweep_busy`` falls to the end
of the run. Pulses before it are printed beside the count but not checked,
except the sweep-done pulse. A count that fails its rule fails the case.

.. list-table::
   :header-rows: 1

   * - Counter
     - RTL source
     - Rule
   * - ``vote_late_pairs``
     - ``vote_gen`` evt 0
     - pairs with at least one late crossing (``late_pairs``)
   * - ``vote_store_overflow``
     - ``vote_gen`` evt 1
     - the model's ``store_overflow``
   * - ``vote_skipped_words``
     - ``vote_gen`` evt 4
     - the model's ``skipped_words``
   * - ``vote_hits_released``
     - ``vote_gen`` evt 5
     - the hits of the superlayer in ``core_in.txt``
   * - ``vote_table_corrected``, ``vote_table_uncorrectable``,
       ``vote_late_release``, ``vote_scrub_write_back``
     - ``vote_gen`` evt 2, 3, 6, 7
     - zero
   * - ``hist_refused``, ``hist_zero``
     - ``hist_plane`` evt 0, 3
     - zero
   * - ``hist_sweep_done``
     - ``hist_plane`` evt 4
     - one, counted from reset
   * - ``hist_corrected``, ``hist_uncorrectable``,
       ``hist_copies_disagree``, ``hist_drop_sweep``
     - ``hist_plane`` evt 1, 2, 5, 6
     - zero
   * - ``seg_extra_peaks``
     - ``seg_sl`` evt 0
     - the model's ``extra_peaks``
   * - ``seg_overflow_candidates``
     - ``seg_sl`` evt 1
     - candidates with more than 8 combinations
   * - ``seg_sent``
     - ``seg_sl`` evt 3
     - the model's fitted segments, ghosts included
   * - ``seg_store_full``
     - ``seg_sl`` evt 6
     - the model's ``assoc_store_drops``
   * - ``seg_scan_dropped``
     - ``seg_sl`` evt 7
     - zero
   * - ``corr_not_ready``, ``corr_early``, evt 4, 5 and 7
     - ``correlator``
     - zero

Counters are kept per superlayer except those of the correlator. The
histogram ORs its events over the ways, so a count of its events counts
cycles. Layer-cap
pulses (``seg_sl`` evt 2), ghost drops, matches and primitives beyond two are
printed for information only.

The log also gives the deepest lane queue, the longest wait in it and the
latest pop against the release cycle ``2 (S + 6)``. With ``--log-votes`` it
lists every vote word, and every scan word outside the checked groups that is
off its cycle or way.

Segment replay
--------------

With ``--replay`` (``REPLAY=1`` for ``run.sh``) the correlator takes its
segments from the harness instead of ``seg_sl``. Every fitted segment of the
model, ghosts included, is driven on ``replay_seg`` of its superlayer in its
result cycle ``2 t0 + 89 + rank``. The rest of the core runs as usual, and all
other checks stay in force. Replay separates the correlator from ``seg_sl``
and is a diagnostic only.

Running
-------

.. code-block:: sh

   tb/core/run.sh                     # self-test and every core case
   tb/core/run.sh selftest            # self-test alone
   tb/core/run.sh single_muon idle    # named cases only
   TRACE=1 BUILD_DIR=build/core/trace tb/core/run.sh single_muon
   REPLAY=1 BUILD_DIR=build/core/replay tb/core/run.sh single_muon
   build/core/obj/core_tb build/core/cases/link_errors/core_in.txt \
       build/core/cases/link_errors/core_expect.txt \
       build/core/cases/link_errors/core_votes.txt --log-votes

The build goes to ``$BUILD_DIR`` (default ``build/core``) with Verilator at
``-O2`` on ``BUILD_JOBS`` processes (default 3). Each case prints one line,
and the script ends with ``N passed, M failed``. It exits non-zero when any
case fails or cannot run. A case the model cannot read, a build failure, a
crash and a time-out (``CASE_TIMEOUT``, 300 s) count as failed. The binary
must run from the repository root, because ``vote_gen`` loads the table
images by relative path. A case folder can also be named by its path.

The self-test runs ``single_muon`` once as it is and then five times with one
planted difference each. A planted run passes only when it fails with the
matching line and the plain run has no such line.

.. list-table:: Self-test
   :header-rows: 1

   * - Test
     - Planted difference
     - Expected report
   * - ``frame``
     - a primitive valid flag in the frame of crossing ``first + 100``
     - frames, at that crossing
   * - ``vote``
     - the lowest mask bit of the first vote word flipped
     - votes, in the cycle of that word
   * - ``landed``
     - the first landed word marked as dropped
     - scan, on that word's way, group, position group and layer
   * - ``segment``
     - the chi2 of the first segment raised by one
     - segments
   * - ``counter``
     - ``skipped_words_sl0`` raised by one
     - ``vote_skipped_words_sl0``

Results
-------

Run of base 45032cf with this testbench, receiver latency S + 5, with the
four-builder vote path and the queued ways that the unit had then. At the
current vote path every case below passes again (``make suites``). Skipped words
and way drops are the model's counts, which the RTL met wherever the case
passed. Frames are those of the range, with primitives in parentheses.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Vote words
     - Skipped
     - Way drops
     - Segments
     - Frames
   * - self-test (5 plants)
     - pass
     -
     -
     -
     -
     -
   * - ``idle``
     - pass
     - 0
     - 0
     - 0
     - 0
     - 264 (0)
   * - ``review_noise_pair``
     - pass
     - 8
     - 0
     - 0
     - 0
     - 264 (0)
   * - ``single_muon``
     - pass
     - 68
     - 0
     - 0
     - 3
     - 264 (1)
   * - ``review_vertical_871mm``
     - pass
     - 68
     - 0
     - 0
     - 4
     - 264 (1)
   * - ``review_mirror_ghost``
     - pass
     - 79
     - 0
     - 0
     - 4
     - 264 (2)
   * - ``link_errors``
     - pass
     - 64
     - 3
     - 0
     - 6
     - 304 (2)
   * - ``review_drift16_last_slot``
     - pass
     - 34
     - 0
     - 0
     - 1
     - 264 (1)
   * - ``full_lanes``
     - fail
     - 244
     - 1249
     - 0
     - 4
     - 4 of 264 differ
   * - ``muons_noise``
     - pass
     - 2196
     - 559
     - 1
     - 23
     - 384 (16)
   * - ``track_five_hits``
     - pass
     - 52
     - 4
     - 0
     - 3
     - 264 (3)
   * - ``muon_cell_repeats``
     - pass
     - 47
     - 2
     - 0
     - 2
     - 264 (1)
   * - ``review_five_hits_one_crossing``
     - pass
     - 32
     - 2
     - 0
     - 0
     - 264 (0)
   * - ``review_four_peaks_one_group``
     - pass
     - 245
     - 28
     - 0
     - 14
     - 264 (7)

Every frame came exactly at its due cycle, and every released hit reached
the association port 4 cycles after its pop. In replay every case has the
model's frames, and ``full_lanes`` still fails on its segments.

In ``full_lanes`` the vote words, scan words and counts of the vote path and
histogram equal the model's. The hits of the burst leave the lane queues up
to 138 cycles after ``2 (S + 6)``, in the same cycles as in the model. The
first difference is the result of candidate t0 33c, rank 0, of superlayer 0
in cycle 1745 (``bx`` 368, phase 1). ``seg_sl`` sends a three-hit segment
(ids 16:0:18, -, 16:2:10, 16:0:7, chi2 0) where the model has none. The scan
of that group starts in cycle 1716, and the candidate reaches association in
cycle 1725. The model also associates the layer-2 hit of column 17 with T 840,
which is released in cycle 1733, finds 20 combinations and fits none of the
first 8. ``seg_sl`` counts no overflowing candidate there (the model counts 4
in the run) and 8 layer-cap pulses. The model's association ignores the
release cycle, so the two disagree whenever a hit is released after its
group's candidates are associated. Four frames differ as a result.

A background run of 5000 crossings (``model/make_cases.py --long
build/core/long/background_5k --crossings 5000 --seed 1``, not committed)
passes every check: 9,976 hits, each at the association port 4 cycles after
its pop, 42,058 vote words (28 of them dropped in the ways), 8,659 skipped
words, 164,160 scan words, 473 segments and 5064 frames, 267 of them with
primitives.

With the receiver at S + 6, the bound of the specification, every case gives
the same result. At S + 7 the vote generator counts late releases and its
words move (``single_muon``, ``muons_noise``), as expected beyond the bound.

In every case ``seg_sl`` drops 8 scan words per superlayer during the sweep
(one ``seg_scan_dropped`` pulse each). Four cycles after reset,
``hist_plane`` sends the words of scan cycle k = 1 of its first group on ways
0 to 7, where that group's position groups 2 and 3 belong on ways 8 to 15.
The flags are forced to zero then, so no vote is lost.

What is not checked
-------------------

- The receivers are ideal. Hits arrive at a fixed latency in (S, lane) order
  and the lane queues never fill, so back-pressure into ``link_rx`` and late
  releases are not seen.
- ``assoc_entry`` is not compared, only its effect on the segments.
- The port of a vote word is not compared, only its way.
- Table loads, read-back, scrubbing, ECC injection and resets in mid-traffic
  are not exercised, and events before the end of the sweep are not checked.
- The model's combination count and layer-cap events have no RTL counterpart
  in the same units and are printed only.
