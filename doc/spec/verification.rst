Top-level testbench
===================

The top-level testbench drives the pins of ``dtt_top`` the way the board sees
them: 16 serial front-end lanes, the 40 MHz timing pair, the free-running 50 MHz
oscillator and the SPI port. It deserialises the 8 output lanes with the
forwarded clock and compares every frame with the case's ``expect.txt``. It is a
Verilator build with a C++ harness, and every time below is in ps on the
harness's own time base.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/tb_top.sv``
     - wrapper around ``dtt_top`` that gives the harness fixed pin names, so a
       renamed board port is changed in one place
   * - ``tb/top/tb_main.cpp``
     - event loop, lane drivers, clocks, SPI master, output monitor and checker
   * - ``tb/top/dtt_case.cpp``
     - reader of ``setup.txt``, ``stim.txt`` and ``expect.txt``, and the
       register name table
   * - ``tb/top/run.sh``
     - builds into ``$BUILD_DIR`` (default ``build/tb``) and runs the cases
   * - ``tb/top/mock/``
     - a behavioural ``dtt_top`` with the same ports, its own case and the
       self-test script

The harness keeps its own events (clock edges, lane edges, SPI edges, output
samples) and interleaves them with the model's timed events through
``nextTimeSlot()``. At each instant the output lanes are sampled first, then the
inputs of that instant are applied and the model is evaluated once. The model
is built with ``--timing`` and ``-O3``, its large functions split, the
run-once code compiled at ``-O0`` and the rest at ``-O2``. Cases run in
parallel, one process each, and runs that share a build folder take a lock
so that one of them builds the model.

Time base
---------

Crossing n of a run starts at the rising edge of the timing clock at
``100000 + 25000 n``. Its front-end count is ``(first stim count - idle + n) mod
4096``, so the count of the first ``stim.txt`` line falls on crossing ``idle``.
This count is the testbench's ``bx``, against which the latency is checked.

.. list-table::
   :header-rows: 1

   * - Pin
     - Waveform
   * - Timing pair
     - 25000 ps period, 50% duty, first rising edge at 100000 ps
   * - Oscillator
     - 20001 ps period (50 ppm slow), first edge at 3777 ps, not related to the
       timing clock
   * - Front-end lane
     - 12 bits per crossing, bit i nominally starting ``round(25000 i / 12)``
       after the crossing's edge, most significant bit first
   * - SPI
     - mode 0, 10 MHz SCLK, first rising edge 100 ns after chip select falls,
       chip select high for 200 ns between frames

Idle period
~~~~~~~~~~~

Before the first ``stim.txt`` line every lane sends idle words (low count on
even counts, high count on odd counts) for ``idle`` crossings. The default is
24000 crossings (600 us). The board holds its fast domains in reset until the
clock monitor has seen 16 good windows of 20.48 us, and then sweeps every lane's
delay taps, so its output is enabled only after about 475 us (19000 crossings)
with clean lanes. The idle period can be set by an ``idle <n>`` line in
``setup.txt`` or by ``--idle`` on the command line, and it is lengthened when
the register writes before traffic would not fit into it. After the last line
the lanes send idle words again.

Channel model
-------------

Each lane has the three parameters of its ``lane`` line. A bit edge is placed
at

``t = crossing edge + round(25000 i / 12) + delay_ps + drift(t)``

- ``delay_ps`` is a fixed extra delay after the front end. It can exceed a
  crossing, in which case words arrive a crossing or more later.
- ``jitter_ps`` closes the eye around every bit edge, with or without a
  transition. From ``t - jitter_ps / 2`` to ``t + jitter_ps / 2`` the pin takes
  a random level, changed up to three more times at random instants, and the
  new bit is driven at the end of that region. It must be below one bit time
  (2083 ps), so the open eye is ``2083 - jitter_ps``.
- ``drift_ppm`` moves the phase at that rate (100 ppm is 100 ps per us) as a
  triangle between 0 and one bit time, rising first for a positive value and
  falling first for a negative one. The phase therefore wanders by a whole bit
  and back, so a receiver must keep tracking the eye. A phase that grew without
  bound would also move the lane latency without bound, while the
  specification bounds it at 6 crossings.

The random numbers come from one seed per run, derived from the case name
unless ``--seed`` is given, so every failure can be repeated.

Register access
---------------

The SPI master follows the protocol of the board interface document (section
"SPI protocol"). MISO is sampled at each rising edge, 100 ns after the slave
moved it.

.. list-table::
   :header-rows: 1

   * - Access
     - Bits on MOSI
     - Length
   * - Write
     - command ``0x02``, 16-bit address, 32-bit data
     - 56 SCLK cycles, the write strobe at 5.6 us after chip select falls
   * - Read
     - command ``0x03``, 16-bit address, 8 dummy bits, then 32 data bits are
       sampled on MISO
     - 64 SCLK cycles, the address complete at 2.4 us after chip select
       falls

An address in ``setup.txt`` is a hex number or one of these names, resolved
from a single table in ``dtt_case.cpp``: ``ID``, ``CONTROL``, ``STATUS``,
``STICKY``, ``THRESHOLD``, ``CHI2_CUT``, ``PRUNE_TOL``, ``MATCH_WINDOW``,
``BX_LOAD``, ``LANE_MASK``, ``SPY_ENABLE``, ``ECC_INJECT``, ``TBL_ADDR``,
``TBL_CMD``, ``TBL_DATA``, ``BX_STATUS``, ``LANE_STATUS``, ``PROC_STICKY``.
The addresses are those of the register map in the board interface document.

Setup commands
~~~~~~~~~~~~~~

Besides the shared commands (``lane``, ``write``, ``at <count> write``), the
testbench accepts the following. They are optional and are needed only by
cases that check register behaviour.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``read <addr> <data> [mask]``
     - read the register and fail unless the bits under the mask (default all)
       equal the data
   * - ``delta <addr> <low> <high>``
     - read the register and fail unless its value less that of the last read
       of the same address lies from low to high (hex); ``read <addr> 0 0``
       records a value without a check
   * - ``poll <addr> <mask>``
     - read the register until the bits under the mask are zero, at most 64
       times
   * - ``at <count>+<ps> ...``
     - start the access ``ps`` after the start of that crossing instead of at
       its start
   * - ``at @<n>[+<ps>] ...``
     - start the access in the crossing of stimulus line n (0 is the first),
       for runs longer than the count's wrap
   * - ``idle <n>``
     - number of idle crossings before the first stimulus line
   * - ``stop <count> <crossings> <idle>``
     - stop the timing clock at the crossing of ``count`` (see Clock stop)
   * - ``at stop+<ps> ...``, ``at return+<ps> ...``
     - time a line from the start of the first missing crossing, or from the
       first timing edge after the stop
   * - ``at <when> status <value> [mask]``
     - fail unless the status pins under the mask (default f) equal the value
       at that instant
   * - ``at <when> latency <n>``
     - from the crossing of that instant on, check the crossing field of
       every frame against ``bx - n`` instead of ``bx - 48`` (see Checks)

Accesses without ``at`` start at crossing 128 of the idle period and run back
to back. An ``at`` access starts in the crossing with the given count that lies
within 2048 crossings before or after the first stimulus line, or in the
crossing of the given stimulus line, or as soon as the access ahead of it
ends. The first ``expect.txt`` line is placed by the count rule. Accesses of one count keep their file order and follow each other
with the minimum gap, which is how an access is placed right after the one
that releases a reset. A case ends only when every access has completed.

Clock stop
----------

The front ends take their clock from the board, so a stopped timing clock
stops them too. With ``stop <count> <crossings> <idle>`` the timing pair stays
low from the start of the crossing of ``count`` for ``crossings`` crossings, and
every lane is held low meanwhile. The front-end count stands still during the
stop and continues from ``count`` after it. The lanes then send ``idle`` idle
crossings, a multiple of 4096, before the stimulus line of ``count``, so that
the board has time to recover and every later count keeps its place. Counts
in ``setup.txt`` and ``expect.txt`` from ``count`` on are placed after these
idle crossings. Lines during the stop and the recovery are timed with
``stop+<ps>`` and ``return+<ps>``. The stop must lie inside the stimulus and
the checked frames.

On top of the frame checks, a case with a stop fails when:

- the forwarded clock rises during the stop, or the output lanes or the
  forwarded clock are not low from 1 us after the stop until the first frame
  after the return,
- a frame after the return carries another crossing than ``bx - 48`` or is
  not empty, or a crossing goes without a frame once the first one has come,
- no frame leaves with status pin 1 (output enabled) high before the traffic
  resumes, or the first such frame starts more than 100 ms after the return.

The time from the first timing edge after the stop to the first frame sent
with status pin 1 high is printed on the ``PASS`` line as the recovery time.

Output capture
--------------

A rising edge of the forwarded clock starts a frame. Each output lane is
sampled 12 times, at ``round(25000 (i + 1/2) / 12)`` after that edge, and lane
j gives frame bits ``12 j + 11`` down to ``12 j``. The frame is counted as sent
in the crossing whose timing-clock edge lies within half a crossing of the
forwarded clock's rising edge, which is the crossing that holds most of the
frame's bits. The smallest and largest offset of a checked frame from its
crossing edge are printed as the output phase, which shows a forwarded clock
that drifts against the timing clock.

Checks
------

Frames are checked from the crossing of the first ``expect.txt`` line to the
crossing of its last line. Frames outside that window are decoded and ignored.
For every crossing of the window, in this order:

- exactly one frame must start in the crossing, and a missing frame is caught
  within three crossings even when no further frame comes,
- the forwarded clock must stay high for 6 bit times, within half a bit
  (11459 to 13541 ps),
- the frame's crossing field must equal ``bx - 48``, where bx is the
  testbench's own count of the crossing, or ``bx - n`` after a ``latency``
  line,
- the frame must equal the line, or the empty frame for ``or-empty``, and any
  frame passes for ``any``.

The shared format has no way to say that a crossing may carry no frame at all,
which happens when the right link domain is reset and the output registers
stop. The testbench therefore accepts a fourth flag, ``gap``. A crossing
flagged ``gap`` may have no frame, and a frame with a clipped forwarded clock
is ignored there. Because a reset can stop the lanes after the forwarded clock
has fallen, a frame in a ``gap`` crossing counts as complete only when the next
rising edge of the forwarded clock follows one crossing later (within half a
bit). A complete frame in such a crossing must still carry ``bx - 48``.

A reload with another reference latency moves the board's count against the
front ends', and every later frame leaves that many crossings earlier or later.
A case states the new latency with a ``latency`` line at the reload and flags
the crossings in which the count can change as ``gap``. A complete frame in
those crossings may carry either the latency of its crossing or the one in
force before the latest ``latency`` line.

A ``read`` that returns other data, a ``poll`` that never clears, a setup write
still running when traffic starts and a call of ``$finish`` by the model also
fail the case. So do these pin rules, which hold in every case:

- The four front-end clock outputs are equal at every instant. Each period
  is 25000 ps and each high time 12500 ps, within 10 ps, except across a
  stop. They must not rise during a stop, and status pin 0 must not be high
  before they have run two good periods since the start or the return.
- The reconfiguration output stays high unless the harness has written
  CONTROL with bit 8 and 0xB007 in bits 31:16. From 200 ns (ten control
  cycles) after the 56th SCLK rise of that write it must be low, and it must
  stay low.

The first failure ends the run, and its message names the crossing by its
count and gives the status pins at that moment (bit 1 is set while the output
is enabled).

Every case gives one line, for example::

  PASS basic: 32 crossings 810 to 82f checked, output phase 3001 to 3001 ps,
       seed 12184471515349000499, 0.5 s
  FAIL idle: crossing 130: frame 0fe000000000000000000000 carries crossing 0fe,
       expected 100 (seed 12358448011039297145, 0 crossings checked,
       status pins 3, 52.6 s)

where each line is printed unbroken.

A folder of ``tests/cases/`` is a case when it holds at least one of the three
files, and a case that lacks one of them fails. Other folders there belong to
unit tests and are skipped. ``run.sh`` ends with ``N passed, M failed`` and
exits non-zero when any case failed or could not run. A case that cannot be
parsed, a build failure, a crash and a time-out (600 s per case by default,
``CASE_TIMEOUT``) all count as failed.

Running
-------

.. code-block:: sh

   tb/top/run.sh                     # mock self-test and every case
   tb/top/run.sh single_muon idle    # named cases only, no self-test
   tb/top/mock/selftest.sh           # mock self-test only
   TRACE=1 tb/top/run.sh idle        # also writes build/tb/waves/idle.fst
   build/tb/obj_top/tb_dtt tests/cases/idle --seed 7 --idle 30000

``--pins`` prints every change of the status and reconfiguration pins with
its time.

For diagnosis only, ``--latency N`` checks the crossing field against
``bx - N`` and compares each frame with the ``expect.txt`` line of crossing
``bx - N + 48``, which shows whether a board with a wrong latency sends the
right primitives. Such a run prints ``DIAG`` instead of ``PASS``, exits with 3
and never counts as passed. ``run.sh`` does not use it.

Mock self-test
--------------

The mock ``dtt_top`` in ``tb/top/mock/`` recovers the front-end count from the
idle words of lane 0, counts crossings on the timing clock and sends the frames
of a ``$readmemh`` table (``+mock_frames``) with a forwarded clock that rises
``+mock_out_delay`` ps after the timing clock. For a crossing without an entry
it sends the empty frame, and it sends nothing at all for ``+mock_silent_count``
crossings from ``+mock_silent_from``. It also samples the lanes listed in
``+mock_check_lanes`` at fixed bit centres behind their ``+mock_delay_<lane>``
and corrupts every later frame's crossing field when a word breaks the lane
format, so the channel model and the stimulus words are checked too. Its SPI
slave keeps 256 registers of 32 bits.

Its case ``tb/top/mock/basic`` sets up lanes with delays up to 30 ns, jitter up
to 1200 ps and drift on two lanes, register writes, reads and a poll before and
during traffic, and an expected frame list with ``or-empty``, ``any`` and
``gap`` lines. Its idle period is 1000 crossings, because the mock locks at
once.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Required result
   * - good
     - none, lanes checked
     - pass
   * - late_output
     - forwarded clock 11 ns after the timing clock
     - pass
   * - wrong_bit
     - one frame bit flipped at crossing 819
     - fail at 819
   * - one_late
     - every frame one crossing late
     - fail on the crossing field at 810
   * - or_empty
     - neither the line's frame nor the empty frame in an ``or-empty``
       crossing
     - fail at 81e
   * - half_late
     - forwarded clock 14 ns after the timing clock
     - fail on the crossing field
   * - bad_read
     - a read-back that cannot match
     - fail on the read
   * - late_read
     - a timed read that cannot match and ends after the last checked frame
     - fail on the read
   * - gap_silent
     - no output in the three ``gap`` crossings 828 to 82a
     - pass
   * - silent
     - no output in crossings 827 and 828
     - fail, no frame at 827
   * - diagnosis
     - every frame one crossing late, checked with ``--latency 49``
     - ``DIAG``, exit 3
   * - lane_delay
     - mock samples lane 7 one crossing late
     - fail, the mock sees a broken lane word
   * - ahead
     - every frame from crossing 820 on one crossing early, the case ``ahead``
     - pass
   * - ahead_unset
     - as ahead, checked with ``basic``, which has no ``latency`` line
     - fail on the crossing field at 820
   * - ahead_late
     - the frames of good, checked with the case ``ahead``
     - fail on the crossing field at 821

``selftest.sh`` writes the case ``ahead`` and its frame table from
``basic/stim.txt`` and ``frames_good.mem``. From crossing 820 on, each crossing
sends the frame of the next one, as after a reload with one more crossing of
latency. The case has ``at 81f latency 47``, and crossings 81f and 820 are
``gap``, so 81f passes with the old latency and 820 with the new one.

``run.sh`` without arguments runs the self-test first and counts it as one
case.

Cases
-----

``model/make_cases.py`` writes every case folder. The first nine cases below
use only the shared commands and are also checked against the model by its
own tests. The others use ``idle``, timed accesses, ``read``, ``poll`` and the
``gap`` flag, which the model's case reader does not take. Their traffic is
noise hits and two-layer stubs at the design background, with seeds for which
the model sends no primitive, so that they check the framing, the latency and
the registers even while the back end delivers no segments in time. A case
whose name ends in ``_muon`` adds one muon. All of them run with an idle
period of 24000 crossings and clear STICKY, PROC_STICKY and the event counters
(CONTROL 0x80 and 0x20) before the traffic.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Checked besides every frame
   * - ``idle``
     - idle words
     - none
   * - ``single_muon``
     - one four-hit muon in both superlayers
     - none
   * - ``muons_noise``
     - muons, stubs and noise across the count wrap
     - none
   * - ``full_lanes``
     - every lane full for 16 crossings
     - none
   * - ``link_errors``
     - bad sync, orphan head and tail, parity error, then a muon
     - none
   * - ``review_*``
     - the cases taken from the design review table, among them five hits of
       one superlayer in one crossing and four muons in the two slots of one
       group at bins 50, 54, 58 and 62
     - none
   * - ``track_five_hits``
     - a clean five-hit track (tan theta about -0.17) in column 48 of
       superlayer 1 at a crossing t0 with t0 mod 4 = 2
     - none
   * - ``muon_cell_repeats``
     - a muon with two more hits in its layer-2 cell, one and two crossings
       later
     - none
   * - ``late_reference_lane``, ``late_lane``
     - idle words, one lane 64 ns late, as the reference lane with
       BX_LOAD 0x603 or as another lane
     - the output enable steady and every lane agreeing
   * - ``clock_loss_again_windows``, ``clock_loss_again_release``
     - as ``clock_loss``, and a second stop while the good windows are
       counted or in the release wait
     - STICKY bit 0 set after the second stop
   * - ``probe_*``
     - nine cases written from the interface: lanes 0 to 73 ns late, lanes
       without jitter at eight bit phases, a dead lane, reference reloads,
       clock stops at power-up, counters through a processing reset, and
       frames after each reset (``tb/top/probe_cases.py``)
     - as each setup file states
   * - ``reset_proc``
     - noise, processing reset with its strobe at crossing 0x278
     - LANE_STATUS 0x0000FFFF (locked bits) in the first control cycle after
       the request drops, then STICKY 0, STATUS 0xEF and BX_STATUS bits 18:16
       set. Frames near the reset may be empty (``or-empty``), or ``any`` where
       the model with the lost hits differs.
   * - ``reset_proc_muon``
     - as ``reset_proc``, and a muon at crossing 0x390
     - the muon's primitive after the reset
   * - ``reset_link_right``
     - noise, right link reset with its strobe at crossing 0x278
     - ``gap`` from the crossing before the reset to four crossings after the
       request drops, then empty frames (lanes 8 to 15 relock only after a
       full sweep, long after the last frame). LANE_STATUS 0x00FF00FF in the
       first control cycle, then STICKY 0, STATUS 0xAF, BX_STATUS 0x50000
       under 0x70000 and PROC_STICKY 0x40.
   * - ``reset_link_left``
     - noise, left link reset with its strobe at crossing 0x278
     - every frame present, empty from the reset on. LANE_STATUS 0xFF00FF00 in
       the first control cycle, then STICKY 0, STATUS 0xAF, BX_STATUS 0x10000
       under 0x70000 and PROC_STICKY 0x40.
   * - ``drift_lanes``
     - noise, lanes 2, 5, 9 and 14 drifting at 10, -10, 5 and -5 ppm from
       time zero
     - after the traffic every lane locked and agreeing, STICKY and
       PROC_STICKY 0, and for each drifting lane the hits written (event 7)
       equal to the hits sent, no parity error and no realign
   * - ``drift_muon``
     - as ``drift_lanes``, and a muon at crossing 0x3C8
     - the muon's primitive
   * - ``ecc_single``
     - noise, a single-bit injection into the counter RAM before the traffic
       and into classes 0 to 5 in mid-traffic, entry 127 of the projection
       table reloaded unchanged after it
     - lanes 0, 7, 8 and 15 each count one corrected and no uncorrectable FIFO
       word, each histogram plane one corrected and no uncorrectable word,
       each vote generator two scrub write-backs (one per table copy) and no
       uncorrectable table word, the spy entry of the first superlayer-0 hit after the injection
       reads back corrected, and PROC_STICKY is 0x05
   * - ``ecc_double``
     - as ``ecc_single`` with double-bit injections
     - one uncorrectable and no corrected word in the same lanes and in each
       histogram plane, PROC_STICKY 0x0A after the spy entry is read. The
       first hit after the injection on every lane is lost, and frames that
       change without it are ``any``.
   * - ``ecc_single_muon``
     - as ``ecc_single``, and a muon at crossing 0x6FA
     - the muon's primitive
   * - ``clock_loss``
     - noise, the timing pair stopped for 6000 crossings (150 us) from
       crossing 0x2C8, then 24576 idle crossings and the rest of the traffic
     - status pins 3 before the stop, 4 in it and after the return, 5 once
       the clocks are good, 7 in the traffic and 3 once STICKY is cleared.
       During the loss STATUS 0x700, STICKY 1, a BX_STATUS read refused with
       STICKY bit 1, which is then cleared. The lane 0 hit counter (0x1007)
       in the first control cycle after the release, then STICKY 1 and
       LANE_STATUS 0. After the traffic STATUS 0xEF, BX_STATUS bits 18:16 set
       and PROC_STICKY 0x20 under 0x7F.
   * - ``clock_loss_reconfig``
     - as ``clock_loss`` with another seed, and during the loss three CONTROL
       writes: bit 8 with 0xB006 in bits 31:16, 0xB007 without bit 8, and
       bit 8 with 0xB007
     - as ``clock_loss``, and the reconfiguration output low from the third
       write on. Instead of the counter read, SWEEP (0x103) reads 3 thirty
       control cycles after the recovery pulse and then 0, followed by
       LANE_STATUS 0 and STICKY 1.
   * - ``frames_sent``
     - idle lanes from power-up, CONTROL 0x1 at front-end count 3000 and
       CONTROL 0x2 later
     - COUNTER 185 rises by 2,400 (within one sweep) in the 2,400 crossings
       after the output is first enabled and again after the processing
       reset, and COUNTER 184 does not rise through either reset
   * - ``enable_noise_muon``
     - an idle period of 19116 crossings, which ends in the crossing after
       status pin 1 first rises, then a muon at crossing 6 and noise at 1.5
       hits per crossing and superlayer in crossings 24 to 63
     - status pins 1 eight crossings before the traffic and 3 at its first
       crossing, and the muon's primitive
   * - ``reload_traffic``
     - an idle period of 20400 crossings, BX_LOAD 0x500 once status pin 1 is
       high, then noise at one hit per crossing and superlayer and a four-hit
       muon every 20 crossings in the two superlayers in turn for 1,400
       crossings. A reload (CONTROL 0x40) has its strobe 100 crossings into
       the traffic, and BX_LOAD 0x400 and a second reload follow 600 crossings
       later.
     - frames at latency 47 between the reloads, histogram event 0 (COUNTER
       144 and 152) zero after the traffic, BX_STATUS bits 18:16 and
       PROC_STICKY bit 5 set

``reload_traffic`` holds the vote generator to the histogram's issue rule
across jumps of ``bx``. With latency 5 and a reference lane without extra
delay, the reload loads ``bx = fe_count + 6``, one crossing ahead of the
front ends' count. The stamps and starts of the hits are still the front
ends' counts, so the board computes the model's frames and sends the frame of
t0 when its own count reaches t0 + 48, which is crossing t0 + 47 of the
testbench. The case therefore has ``latency 47`` at the first strobe and
``latency 48`` at the second. Counted from the crossing of each strobe, the
expected lines are flagged as follows:

- Crossings 0 to 16 are ``gap``, because the count, and with it the crossing
  field, moves in this stretch (10 crossings after the strobe at 5a494ef).
- Crossings 17 to 80 are ``any``. They hold the 48 crossings whose frames
  were in flight at the jump and the 16 crossings of the correlator's ghost
  window behind them. Words in flight can be dropped at a jump, so such a
  frame can lose a segment or carry another one, found from the votes that
  remain.
- From crossing 81 on, every frame must equal the model.

``model/make_cases.py`` checks that the model gives the same frames from
crossing 81 on when only the hits that start after the jump are kept. A word
against the issue rule stops the run on the assertion in ``hist_bank``, and
the refused words that it would count must stay at zero.

At 5a494ef the case stops 193 ns after the first strobe, on the assertion
for bank 0 of superlayer 0 (a word for way 0 handed over 255 slots before its
scan read). The case uses noise seed 1. Of seeds 1 to 12, seeds 1, 5, 6, 10
and 11 stop in the same way, and the others pass at 5a494ef. In the runs of
seeds 2 to 4 each jump dropped 1 to 4 frames with primitives, all within 7
crossings of the jump.

No reset of the control domain is tested, because control is reset only at
power-up and CONTROL has no bit for it.

An access in the first control cycle after a reset is placed from the
strobe times above. The write is timed so that its strobe falls half a
control period before an oscillator edge. Counting from that edge, the strobe
passes two synchroniser stages and the strobe register, the stretch register
loads 255 and the request copies follow one cycle later, so the request is
high from edge 4 to edge 258. The access starts so that its address completes
half a period after edge 256, which puts ``rd_valid`` in the cycle after edge
259, the first one with the request low. We confirmed the placement for all
three domains with copies of the reset cases (not kept), in which a STATUS read
at this time returned bits 10:8 clear and one control period earlier returned
the domain's bit set.

In the clock-loss cases the access after the release is placed from the
monitor's windows, which end on control edges 19 + 1024 m in every run,
because the oscillator and the power-on reset are the same. The first good
window is the first that starts after both PLL models have locked, about
0.6 us after the return, and the release follows on the edge that ends the
16th. The return falls 3.1 us before a window end. The read is then timed
from the release edge as in the reset cases. We confirmed it with copies of
``clock_loss`` (not kept): one control period earlier the counter read was
refused and returned zero, and one period later it passed. The SWEEP read of
``clock_loss_reconfig`` returned zero when moved 200 control cycles later, or
132 cycles earlier, ahead of the recovery pulse.

ECC injections are timed in the same way. The strobe falls 10 crossings before
a stretch in which no hit starts, and then every lane sends one hit, lane n
starting 20 + 2n crossings after the stretch begins, so the first word written
into every lane FIFO after the injection is known. The injection into the
event counter RAM comes before the traffic and before the counters are
cleared, because a double error sets one unknown counter to all ones.

Results with the RTL of commit a3b3af2 (``tb/top/run.sh <case>``):

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Cause of the failure
   * - ``reset_proc``, ``reset_link_right``, ``reset_link_left``,
       ``drift_lanes``, ``ecc_single``, ``ecc_double``, ``reset_proc_muon``,
       ``drift_muon``, ``ecc_single_muon``
     - pass
     -

The first runs of these cases found two faults, both fixed since. A processing
reset cleared the toggle of the realign request in ``link_rx``, so every lane
swept again and the unloaded crossing counter reached the framer. After a
right link reset the framer sent frames with ``bx_link`` counting from zero,
before ``ctrl_bx_link`` had aligned.

With the RTL of commit cc9b7ea both clock-loss cases pass
(``tb/top/run.sh clock_loss clock_loss_reconfig``). The first frame with the
output enabled leaves 460.7 us after the return, against the required
100 ms.

Long runs
---------

``make long`` (``flow/long_run.py``, outside CI) writes two runs into
``build/long`` and drives them at the pins with the same testbench: the design
background of ``generator.design_background`` (``LONG_CROSSINGS``, default
20,000 crossings, seed 1) and the full-lane burst of the ``full_lanes`` case.
Each run is driven twice. The frames run compares every frame with the model.
The counters run checks no frame and reads the event counters 40 crossings
after the last stimulus line, with ``at @<n>``:

.. list-table::
   :header-rows: 1

   * - Counter
     - Expected
   * - vote generator bit 6, late release, both superlayers
     - 0
   * - link bit 7, hit written, every lane
     - the model receiver's hits of that lane
   * - link bits 1, 3 and 6, hits discarded (parity, uncorrectable, overflow)
     - 0

The counters are cleared before the traffic. A run stops at its first failed
read, so only that counter's value is printed. The skipped vote words and the
histogram's drops are not compared here: the vote generator's event queue
saturates at 4095 and drains one event per cycle, and the histogram counts
cycles with a drop rather than words. The core testbench compares both with
the model (``doc/spec/core_tb.rst``).

Results with the revision-2 data path (``make long``, 20,000 background
crossings) at ec363f2:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - background, frames
     - pass, 20,064 crossings, 1,012 frames with primitives
   * - background, counters
     - pass
   * - burst, frames
     - pass
   * - burst, counters
     - pass

The core testbench on the same background also passes, with every vote
word, scan word, association hit, segment and frame equal to the model.

What is not checked
-------------------

- Lanes with drift are not sampled by the mock, so the drift waveform itself is
  checked only by reading the code.
- The status pins are checked only at the instants that the clock-loss cases
  name. The heartbeat (pin 3) is only seen low, because its first toggle comes
  after 335 ms. The phase of the front-end clocks against the timing pair is
  not checked.
- Frames outside the window of ``expect.txt`` are not compared, so a wrong
  frame during alignment or after the last line goes unnoticed.
- Output skew between lanes and the forwarded clock is not measured. Each
  lane is sampled at its bit centre relative to the forwarded clock only.
- The timing clock stops only at a crossing edge in its low phase, and it
  never changes frequency or returns with a phase jump. The PLL models lock
  after about ten reference edges and stop their outputs while unlocked, so
  the recovery time is that of the models and not of the device.
- An access in the first control cycle after a reset request drops must be
  placed by hand with ``at <count>+<ps>``, from the strobe times above and the
  two-register synchroniser of the SPI pins. The testbench cannot see the
  request, so it does not confirm that the access met that cycle. The reset
  cases were confirmed once, as described under Cases.
- The drift cases do not count word errors, because the words still in flight
  when a probe turns back from a contact are counted as usual. In
  ``drift_lanes`` lane 2 counts 2 and lane 14 counts 3 of them. A hit
  delivered with an even number of wrong bits is not caught either, because
  noise hits leave every frame empty.
- Drift faster than 10 ppm is not covered. In a copy of ``drift_lanes`` at 50,
  -50, 30 and -30 ppm (not kept) all four lanes were unlocked after the
  traffic, and lane 2 had written none of its hits. The likely cause is the
  sweep, during which the phase travels about 10 ns at 50 ppm and so crosses
  the bit several times.
- The ECC cases inject into the segment finder class, which has no RAM, and
  into the correlator without segments in noise, so neither has an effect
  there. The uncorrectable count of a double-bit table error grows with every
  scrub pass and is not read.

Fault injection
---------------

Every triplicated register must mask a single upset in any one of its copies,
and every RAM must correct one flipped bit. We check this at the top level by
flipping one bit of one copy in the middle of a passing case, and the case must
then pass exactly as it does without the upset. The same run flips single bits
of the plain registers that make the resets and cross the clock domains of
control: the stages of every reset synchroniser, the voted reset registers, the
power-on counters and the two-register synchronisers. It also flips sampled
bits of every distributed RAM built from ``ram_lut``, on live writes of cases
with muons, and a few directed bits in live words of a single muon. The block
RAMs are covered by ``ecc_single`` and ``ecc_double`` through ECC_INJECT and
are not part of this run.

Hook
~~~~

With ``DTT_FAULT`` defined, ``tmr_copy`` loads ``d ^ upset`` instead of ``d``.
Only the fault build defines it, so synthesis and the normal testbench see the
plain register. Four plusargs select the upset, and each copy compares them
with its own path once at start-up.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+fault_reg=<path>``
     - scope that holds the copies ``g_copy[k].u_copy``
   * - ``+fault_copies=<mask>``
     - copies to flip, bit k for copy k, 1 to 6
   * - ``+fault_bit=<n>``
     - bit of the copy
   * - ``+fault_ps=<t>``
     - time of the upset in ps

The flip is applied from the first falling edge of the copy's clock after
``+fault_ps`` to the next one, so exactly one rising edge takes it. The copy
then holds the wrong bit for one cycle, as after an upset just behind that
edge, and a copy in reset at that edge does not take it at all.

The plain registers have a hook of the same kind under ``DTT_FAULT``. Their
modules then load ``next ^ upset`` and keep a clean twin of the register, which
takes the same inputs and reset without the upset. An instance of
``fault_upset`` (``tb/fault/fault_upset.sv``) compares ``+fault_reg`` with its
own path, drives ``upset`` as above and receives ``apart``, which is high while
the register differs from its twin. ``+fault_copies`` must be 1 for them.

.. list-table::
   :header-rows: 1

   * - Module
     - Register
     - Upset bits
   * - ``ctrl_rst_stage``
     - ``chain``, one synchroniser per copy and domain
     - 3
   * - ``ctrl_rst_sync``
     - ``rst``, the voted reset of a domain
     - 1
   * - ``ctrl_por``
     - ``count``
     - 4
   * - ``ctrl_sync``
     - ``meta`` (bits 0 to WIDTH-1) and ``q`` (the bits above)
     - 2 WIDTH
   * - ``dc_reset_sync``
     - ``stage``, per copy and voted, each side of ``link_fifo``
     - 2

The hook is outside the synthesised code. ``flow/synth.sh ctrl_top`` and
``flow/synth.sh link_fifo`` give the same ``stat.txt`` with and without it.

``ram_lut`` (``rtl/common/ram_lut.sv``) has a hook of its own under
``DTT_FAULT``. The instance whose path equals ``+fault_reg`` arms itself at
``+fault_ps``, and the first write from then on stores its word with bit
``+fault_bit`` flipped, as after an upset of that cell just behind the write.
It prints an ``UPSET`` line with the word address. A clean twin of the word
follows the later writes to that address, and ``fault_apart`` is high while the
stored word differs from it, which lasts until the word is written again.
``ram_lut_tmr`` is made of three ``ram_lut`` instances, so each of its copies
has its own hook. With ``+fault_census=<t>`` every ``ram_lut`` prints a line
``WRITE <path> <address> <time>`` for each of its writes from instant t on.

Registers and classes
~~~~~~~~~~~~~~~~~~~~~

``tb/fault/build.sh`` builds the top-level testbench with ``-DDTT_FAULT``,
``--vpi`` and ``tb/fault/public.vlt``, which makes ``tmr_q`` of every
``tmr_copy`` readable. The option ``--fault-list`` prints every scope of the
elaborated model that holds the three copies ``g_copy[0..2].u_copy``, with its
width and the module names from the top down. This takes in the copies inside
``tmr_reg``, those of ``dc_sync_stage`` and the reset request copies of
``ctrl_rst_seq``, whatever the units name their registers. A ``PLAIN`` line
follows for every ``fault_upset`` instance, with its width and its path below
``dtt_top``, and a ``RAM`` line for every ``ram_lut``, with its width, depth and
path below ``dtt_top``. ``tb/fault/public.vlt`` makes ``tmr_q``, ``apart``,
``upset`` and, in ``ram_lut``, ``fault_apart`` and ``mem`` readable.

A class of a triplicated register is the chain of module names below
``dtt_top`` with the register's instance name, so the 16 lanes and the two
superlayers each fall into one class. A class of a plain register is the
instance path of its module below ``dtt_top`` without indices (for example
``u_ctrl.u_rst_seq.u_proc.g_copy.u_stage``), because the domain of a reset
synchroniser shows only in its instance name. The three copies of a reset
synchroniser and the 16 lanes therefore share a class. The kind of a class is
set by the first matching pattern in ``tb/fault/cases.txt``, and a class that
no pattern names is reported as ``other`` and still gets its upsets.

A RAM class is the path of its ``ram_lut`` below ``dtt_top`` without indices, so
both superlayers, every bank and the three copies of a ``ram_lut_tmr`` share a
class. Its kind comes from the ``ram_kind`` lines. The list holds
256 RAMs in five classes, all in the vote generator.

.. list-table::
   :header-rows: 1

   * - Class
     - Kind
     - Bits x words
     - Instances
     - Contents
   * - ``g_sl.u_vote.u_pair.g_bank.u_ctrl``
     - hit store
     - 3 x 16
     - 32
     - valid flags and newer place of a cell
   * - ``g_sl.u_vote.u_pair.g_bank.g_slot.u_data``
     - hit store
     - 22 x 16
     - 64
     - stamp, cut and fine time of a place
   * - ``g_sl.u_vote.u_pair.g_bank.g_slot.u_ring``
     - hit store
     - 32 x 16
     - 64
     - window of a place
   * - ``g_sl.u_vote.u_pair.g_bank.g_slot.u_open``
     - hit store
     - 16 x 16
     - 64
     - open crossings of a place
   * - ``g_sl.u_vote.g_build.u_build.g_bank.u_places``
     - place copy
     - 149 x 16
     - 32
     - hit-table place records of one word builder, own and widening places

Plan
~~~~

``tb/fault/fault.py plan`` gives every class 3 upsets, and 5 when the register
is wider than 32 bits. The copies take turns (0, 1, 2), a plain register takes
``+fault_copies=1``, the upsets of a class hit different bits, and the
instance, the bits, the case and the time are drawn from a fixed seed
(``SEED``, default 1). Each case has a window of stimulus lines for the upset,
so that at least 48 checked crossings follow it.

``count_plain all`` in ``tb/fault/cases.txt`` gives every bit of a plain
register one upset, in turn over the instances of its class, instead of the 3
upsets of a triplicated class.

A RAM upset lands on the next write of its instance, so it is timed on writes
that actually happen. Before the plan, ``run.sh`` runs each case of a
``ram_case`` line once without an upset and with ``+fault_census`` at the
start of its window, and it stops unless that run passes. ``count_ram`` (8)
gives each RAM class that many upsets in different bits, with the RAM cases
taking turns. Each upset takes the next instance of a shuffled order that the
case writes within its window, one of those writes at random, and a time
between the write of the same instance before it and that write. The flip
therefore lands on the chosen write, because the upset run repeats the census
run cycle for cycle until then. A class that no case writes still gets its
runs, and they fail. The RAM upsets are drawn after the register upsets, so
the register plan is the same as without them.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus lines
     - Reason
   * - ``idle``, ``review_noise_pair``
     - 16 to 184
     - whole traffic
   * - ``drift_lanes``
     - 16 to 300
     - whole traffic
   * - ``reset_link_left``
     - 340 to 460
     - after the left link reset is released (at line 324), because a copy
       held in reset cannot take the upset
   * - ``five_muons`` (RAM upsets)
     - 20 to 300
     - five clean four-hit muons in both superlayers, 60 crossings apart, each
       sending an eight-hit primitive, so a lost or changed primitive fails
   * - ``muons_noise`` (RAM upsets)
     - 16 to 260
     - muons, pileup stubs and noise at the design background

A noise case sends empty frames and would hide a lost primitive, so the RAM
upsets use only cases with muons.

Directed upsets
~~~~~~~~~~~~~~~

A ``directed`` line of ``tb/fault/cases.txt`` names a RAM, a bit and a stimulus
line, and the upset is armed at the start of that line's crossing. The RAM is
the ``ram_lut`` at that path, or the first one below it, so a RAM that becomes
a ``ram_lut_tmr`` keeps its line and the upset goes into copy 0. Each of these
upsets changes a primitive of ``enable_muon_sl0`` when the RAM has no check
code, and must pass once it has one. The association store is not built from
``ram_lut``, so its line was shown to change the primitive on a copy of the RTL
whose record memory is a ``ram_lut`` and is otherwise unchanged. In that case a clean four-hit muon of
superlayer 0 (x_ref 20,300.5 u, tan theta 0.1) has t0 3172, 6 crossings after
the output is first enabled, and nothing else is sent. Its frame leaves at
crossing 3220 (0xc94) with the primitive word ``5a7a683300``.

.. list-table::
   :header-rows: 1

   * - Name
     - RAM and bit
     - Word that takes the flip
   * - ``place_group``
     - ``g_sl[0].u_vote.g_build[0].u_build.g_bank[0].u_places``, bit 147
       (bit 4 of ``vote_place_t.group``)
     - the muon's first job, own place 0, in the copy of word builder 0 only.
       Its group goes from 45 to 61, and the other seven copies keep 45.
   * - ``hit_stamp``
     - ``g_sl[0].u_vote.u_pair.g_bank[15].g_slot[0].u_data``, bit 21 (stamp
       bit 11)
     - the muon's first stored hit (layer 3, column 19), which its three
       partners read in the store
   * - ``assoc_fine``
     - ``g_sl[0].u_seg.u_assoc.g_layer[3].g_bank[3].g_place[0]``, bit 6 (fine
       time bit 2)
     - the same hit in the association store, before its candidate reads it

Checks
~~~~~~

Every frame is checked as in a normal run. On top of that, the harness reads
the three copies of the target after every evaluation. The run fails unless an
upset copy differs from an untouched one in the flipped bit at some instant
after ``+fault_ps``, all three copies are equal again later, and the copies
part only once. A hook that does nothing therefore cannot pass. For a plain
register the harness reads ``apart`` of its hook in the same way: the register
must leave its clean twin after ``+fault_ps``, return to it later and leave it
only once.

For a RAM upset the harness reads ``fault_apart`` of the hook after every
evaluation, and the run fails unless it is high at some instant after
``+fault_ps``. That proves that a write took the flip. A RAM word can keep the
flip to the end of the run, so it need not be written again. Every frame must
then match the model as in a normal run, with the same rules for register
reads. A directed upset is judged in the same way, and a directed line whose
RAM is not in the list fails.

An upset that the vote masks can still set STICKY bit 2 (control) or
PROC_STICKY bit 4 (processing), and ``drift_lanes`` and ``reset_link_left`` read
both registers at the end. In an upset run a read that differs is printed as a
``READ`` line instead of ending the run, and the case then ends with
``FAIL <case>: N register reads differ``. The driver accepts such a run only
when every differing bit is one of the ``flag`` bits in ``tb/fault/cases.txt``
(address 0x3 bit 2, address 0x102 bit 4), and counts it as flagged. Any other
difference fails.

The driver's own negative check flips bit 4 of the processing crossing counter
in two copies at once, which the vote cannot mask. It must fail on a frame, and
does so with the crossing field 16 ahead::

  FAIL idle: crossing 169: frame 149000000000000000000000 carries crossing 149,
       expected 139

The negative check of the RAM watch (``negative_ram``) arms the place copy of
word builder 0 in ``idle``, which writes no RAM of the vote generator after its
reset. The hook never acts, and the run must fail with::

  FAIL idle: upset in tb_top.tb_top.u_dut.g_sl[0].u_vote.g_build[0].u_build.
       g_bank[0].u_places never reached its RAM, no write after +fault_ps

Plain registers
~~~~~~~~~~~~~~~

The control section does not say what a single upset in a plain register of
the reset and synchroniser paths may do, so we hold them to these rules:

- An upset in the synchroniser of one copy (``ctrl_rst_stage``, the per-copy
  ``dc_reset_sync`` of ``link_fifo``) or in one power-on counter resets one
  copy only. It must be masked exactly as an upset of a triplicated register,
  with only the disagreement flags allowed to differ.
- An upset in a voted reset register holds the unprotected logic of its
  domain in reset for one cycle, while the triplicated registers run on. It is
  accepted as a reset of that domain when every frame still leaves in crossing
  t0 + 48 with its expected content, and a read differs only in flag bits or
  in bits that a reset of the same domain alone clears. These bits are listed
  per class by the ``reset_read`` lines of ``tb/fault/cases.txt``, at present
  PROC_STICKY (0x102, bits 6 to 0) for the processing domain. Such a run is
  counted under "reset".
- An upset in a two-register synchroniser must be masked in the same way as
  a triplicated register. A synchroniser whose single flipped bit is taken as
  a real event by its domain (a PLL lock, a handshake) fails, and is listed
  as a failing class.

A reset of a link domain may clip or drop the frame of the crossing in which
it falls, as a soft reset does. The upset is then acceptable when every later
frame leaves in crossing t0 + 48 with its expected content. The top-level
testbench stops at the first missing or malformed frame, and a case only
allows gaps that it announces, so ``make faults`` cannot accept such a run and
counts it as failing. We check it by hand, with the same upset in a copy of the
case that announces that crossing as a gap.

Running
~~~~~~~

.. code-block:: sh

   tb/fault/run.sh               # build, list, census, plan, 8 runs side by side, summary
   tb/fault/run.sh --no-build    # reuse build/fault/obj_fault
   ROLES="ram directed negative_ram" tb/fault/run.sh --no-build   # RAM rows only
   build/fault/obj_fault/tb_dtt_fault tests/cases/idle --fault-list

Everything goes to ``build/fault`` (``registers.txt``, ``census/<case>.log``,
``plan.txt``, ``runs/<n>.log``, ``summary.txt``). The summary gives the runs
per class, every failing run, each directed upset and each negative check, and
ends with the totals of register upsets, RAM upsets, directed upsets and
negative checks. ``run.sh`` exits non-zero when an upset run fails, a run
cannot be read, a census run fails or a negative check passes. ``ROLES`` runs
only the rows of those kinds (``upset``, ``ram``, ``directed``, ``negative``,
``negative_ram``), and the summary then judges only them. ``JOBS`` sets the
runs side by side. It is not part of CI.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/common/tmr_reg.sv``
     - the hook in ``tmr_copy``, only under ``DTT_FAULT``
   * - ``rtl/common/ram_lut.sv``
     - the hook and the write census in ``ram_lut``, only under ``DTT_FAULT``
   * - ``rtl/ctrl/ctrl_rst_stage.sv``, ``ctrl_rst_sync.sv``, ``ctrl_por.sv``,
       ``ctrl_sync.sv``, ``rtl/common/dc_sync_tmr.sv``
     - the hooks of the plain registers, only under ``DTT_FAULT``
   * - ``tb/fault/fault_upset.sv``
     - upset source and twin comparison of a plain register
   * - ``tb/fault/build.sh``
     - fault build of the top-level testbench into ``build/fault/obj_fault``
   * - ``tb/fault/public.vlt``
     - makes the copies, the hooks and the RAMs readable from the harness
   * - ``tb/fault/fault_watch.cpp``
     - register and RAM list and the watch on the target's copies, twin or
       RAM word
   * - ``tb/fault/cases.txt``
     - case windows, kind patterns, flag bits, upsets per class, directed
       upsets and the negative checks
   * - ``tb/fault/fault.py``
     - plan and summary
   * - ``tb/fault/run.sh``
     - build, list, plan, runs and summary

Results
~~~~~~~

With the RTL of commit a3b3af2 and seed 1 (``make faults``), the list holds
306 registers in 42 classes. Every upset showed in its copy, healed after one
cycle of its clock (8.3, 12.5 or 20 ns) and left every frame as expected. No
upset reached an output. The run listed the four pointer classes of
``link_fifo`` as "other", because the kind pattern still named the FIFO module
that ``link_fifo`` replaced. They are counted as FIFO pointers below, and the
pattern is corrected.

.. list-table::
   :header-rows: 1

   * - Kind
     - Classes
     - Upsets
     - Passed
     - Flagged
   * - configuration (live, snapshot, shadow)
     - 3
     - 15
     - 15
     - 8
   * - crossing counter (``bx``/``ph``, ``bx_link``/``ph_link``)
     - 2
     - 6
     - 6
     - 1
   * - lane alignment (``link_align``, lane count and its synchroniser)
     - 9
     - 27
     - 27
     - 0
   * - FIFO pointers (lane FIFOs, frame FIFO)
     - 14
     - 42
     - 42
     - 0
   * - scrub pointer (table scrub, event counter sweep)
     - 2
     - 6
     - 6
     - 2
   * - state machine (SPI, bridge, loop, clock monitor, histogram, vote)
     - 9
     - 27
     - 27
     - 7
   * - reset request (request copies, stretch)
     - 2
     - 6
     - 6
     - 2
   * - reconfiguration request
     - 1
     - 3
     - 3
     - 2
   * - total
     - 42
     - 132
     - 132
     - 22

The negative check failed as required. The flagged runs read STICKY 0x4 or
PROC_STICKY 0x10 (0x50 in ``reset_link_left``) where the case expects 0 (0x40),
and no other register differed. The whole run took about 20 minutes with 8
runs side by side, on a host shared with other jobs. About 7 minutes are
expected on a quiet host, which we have not measured.

Our first plan opened ``reset_link_left`` at line 240. Two upsets into left
lanes (``g_lane[0]`` FIFO full flag, ``g_lane[4]`` alignment track) then fell
while the left link was still held in reset, and the watch failed both runs
because no copy changed. The window now starts after the release.

With the plain registers added (commit cc9b7ea, seed 1), the list holds 306
triplicated and 156 plain registers in 64 classes, and 224 upsets were run.
The 132 upsets of the triplicated registers passed as before. Of the 92 upsets
in plain registers 85 passed, and 7 failed in four classes. The run is
recorded in ``runs/faults-cc9b7ea.md``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Classes
     - Upsets
     - Passed
     - Failing classes
   * - reset stage of one copy (``ctrl_rst_stage``, per-copy
       ``dc_reset_sync``)
     - 6
     - 16
     - 16
     -
   * - voted reset (``ctrl_rst_sync``, voted ``dc_reset_sync``)
     - 6
     - 8
     - 6
     - control, right link
   * - power-on counter
     - 1
     - 4
     - 4
     -
   * - two-register synchroniser (``ctrl_sync``)
     - 9
     - 64
     - 59
     - clock monitor, SPI chip select

- A lock bit of the clock monitor's synchroniser (4 of its 10 bits) is taken
  as a PLL lock loss, and every fast domain is held in reset. The output stops,
  which by the control section lasts about 0.5 ms.
- The voted control reset clears that synchroniser as well, with the same
  outcome.
- The voted right link reset cuts the frame of its crossing short. With that
  crossing announced as a gap the case passes, so the later frames leave at
  t0 + 48.
- The chip select synchroniser spoiled the one register read that was under
  way.
- The voted processing reset cleared PROC_STICKY, which a processing reset
  clears as well, and the run counts as a reset. It starts no histogram clear
  sweep, unlike a soft reset.

With the RAM upsets added (commit 2ed012a, seed 1, ``JOBS=3``), the list holds
300 triplicated and 164 plain registers in 66 classes and 256 RAMs in five
classes, and 271 runs took 36.5 minutes with the build already made. The 226
register upsets gave the same 219 passes and the same seven failures as above.
Both negative checks held. The record is ``runs/faults-ram-2ed012a.md``.

.. list-table::
   :header-rows: 1

   * - RAM class
     - Upsets
     - Passed
     - Failure
   * - ``u_pair.g_bank.u_ctrl``
     - 8
     - 8
     -
   * - ``u_pair.g_bank.g_slot.u_data``
     - 8
     - 7
     - stamp bit 10 of a hit of superlayer 1 in ``five_muons`` changed the
       primitive of crossing 0x264
   * - ``u_pair.g_bank.g_slot.u_ring``
     - 8
     - 8
     -
   * - ``u_pair.g_bank.g_slot.u_open``
     - 8
     - 8
     -
   * - ``g_build.u_build.g_bank.u_places``
     - 8
     - 7
     - group bit 1 of a widening place in builder 2 sent its word to the port
       of another histogram bank, and the bank's assertion stopped the run

All three directed upsets failed, as they must while their RAMs have no check
code. ``place_group`` and ``hit_stamp`` both lose the muon's primitive::

  FAIL enable_muon_sl0: crossing c94: got c64000000000000000000000,
       expected c6445a7a6833000000000000

``assoc_fine`` failed because the association store has no ``ram_lut``. With
the record memory rebuilt from ``ram_lut`` on a scratch copy, the same upset
moves the primitive (``got c6445a7a7035000000000000``).

On an uncommitted merge of 2ed012a with the protected RAMs of 2f4e8e1 (vote
generator) and f66f4ab (segment finder, delay lines, frame FIFO), the list
holds 1,095 RAMs in 13 classes, and all 104 RAM upsets and the three directed
upsets pass.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The synchronisers inside ``link_rx`` (realign, injection, lock, event and
  tap) are plain registers without a hook, and so is every other state that
  the protected state table lists as not triplicated.
- A voted reset register has one bit and gets one upset, in one case.
- After an upset that drops or clips a frame, ``make faults`` checks no later
  frame, so the return to crossing t0 + 48 is seen only in a run by hand.
- One upset per run. Register upsets fall in mid-traffic of noise cases only,
  so upsets during alignment, a reset, a register access or muon traffic are
  not sampled, and with 3 to 5 upsets per class most bits of a wide register
  are never flipped.
- The noise cases send empty frames, so an upset in the histogram, vote,
  segment or correlator registers that escaped the vote would show only if it
  broke the framing or the crossing field.
- Only memories built from ``ram_lut`` have a hook. The association store of
  ``seg_assoc`` (stamps and records), the ``seg_delay`` lines and the frame
  FIFO are plain arrays, so no upset reaches them and the directed
  ``assoc_fine`` fails because its RAM is not in the list.
- A RAM upset flips a word as it is written. An upset later in the word's life
  acts in the same way on the reads after it, but one that falls between a
  read and the next write of the word is not distinguished from no upset.
  Address and read paths, two flips in one word and upsets in a word that the
  case never reads again are not sampled, and 8 upsets per class leave most
  bits of a 149-bit place record unflipped.
- No upset is placed in the histogram's or the pipeline's own state to show
  that it flushes within the 48-crossing latency.
- Link-domain registers set no disagreement flag, so their upsets are seen
  only through the frames and the watch.
- Only ``drift_lanes`` and ``reset_link_left`` read the disagreement flags, so
  in the other two cases a flag that fails to set is not seen.

Coverage
--------

We measure line coverage of ``rtl/`` with Verilator's ``--coverage-line``.
Verilator places a counter on every statement block and on every branch of an
``if`` or ``case``, and a line counts as covered when a counter on it was
incremented at least once, in any instance of its module. Continuous
assignments without a condition and declarations get no counter, so the
packages and ``vote_adv.sv`` show no lines at all. ``rtl/gen`` and the
primitive models in ``sim/ecp5`` are left out.

The sign-off figure is the line coverage of the top-level cases that
``tests/suites.txt`` expects to pass (group ``top``), merged over all of them,
and it must reach 90 %. The mock self-test is not counted, because it holds no
RTL. The unit suites that are expected to pass are merged into a second figure,
which is reported beside the first and never added to it.

Running
~~~~~~~

.. code-block:: sh

   make coverage                          # both figures
   flow/line_coverage.py --no-units       # top-level cases only
   flow/line_coverage.py --no-run         # count the top-level files of the last run again
   COVERAGE=1 tb/top/run.sh idle     # one case, writes build/coverage/top/coverage/idle.dat

The script writes to ``coverage/`` in ``$BUILD``, which ``make`` passes on when
it is given on the command line, or else in ``build/``. ``--out`` names another
folder. A run from scratch takes about 7 minutes with 8 jobs on a quiet host,
most of it the top-level build, while the unit suites run beside it.

.. list-table::
   :header-rows: 1

   * - File in ``build/coverage``
     - Contents
   * - ``coverage.txt``
     - lines, covered lines and line coverage per file and in total, for both
       figures
   * - ``top.dat``, ``unit.dat``
     - merged counters
   * - ``top.info``, ``unit.info``
     - the same in lcov format, from which the tables are counted
   * - ``annotate/top/``, ``annotate/unit/``
     - annotated sources, in which a line that never counted starts with
       ``%000000``
   * - ``top.log``, ``unit/<suite>.log``
     - output of the runs

The script exits with 0 when the target is met and every run expected to pass
passed. A run that fails is left out of its figure and named, and the script
then exits with 1, as it does when the top-level figure is below the target. It
exits with 2 whenever a figure cannot be computed. This is the case for a
missing, empty or cut coverage file, for files of one binary that hold
different numbers of counters, for an error of ``verilator_coverage``, for a
line of its lcov output that cannot be read, and when no line of ``rtl/`` has a
counter. The files are checked before merging because ``verilator_coverage``
skips an unreadable file and stops quietly at a cut one.

Builds
~~~~~~

With ``COVERAGE=1``, ``tb/top/run.sh`` builds into ``obj_cov`` with
``--coverage-line``, uses ``build/coverage/top`` unless ``BUILD_DIR`` is set,
and skips the mock self-test. The harness never writes the counters, so a
module with a ``final`` block that writes them is bound into ``tb_top``, and
each case then writes ``coverage/<case>.dat``. The normal build is unchanged.

The unit suites are run with their own commands from ``tests/suites.txt``, with
``build/unit/`` replaced by the ``unit/`` folder of the output. A wrapper that comes first
on ``PATH`` adds ``--coverage-line`` to every ``verilator`` call and binds a
module into the testbench top that names the coverage file after the top and
the process. Without it every unit binary would write ``coverage.dat`` into the
repository root.

Results
~~~~~~~

With the RTL of commit cc9b7ea the eight passing top-level cases cover 2758 of
2915 lines (94.6 %), so the target is met. The unit figure is 2826 of 2902
lines (97.4 %) from all six suites that are expected to pass, now with
``unit-ctrl``, and ``make coverage`` exits with 0. The per-file tables are in
``runs/coverage-cc9b7ea.md``, and the causes of the missed lines in
``runs/coverage-398a6cc.md``.

.. list-table::
   :header-rows: 1

   * - File
     - Top-level cases
     - Main cause of the missed lines
   * - ``ctrl_secded_enc.sv``, ``ctrl_secded_dec.sv``
     - 0 %
     - only elaboration-time functions carry counters
   * - ``hist_decode.sv``
     - 64.3 %
     - an elaboration-time function
   * - ``seg_fit_lane.sv``
     - 73.0 %
     - no noise candidate reaches the fit
   * - ``spy_top.sv``
     - 78.6 %
     - no case reads the second hit spy, a segment spy or the frame spy
   * - ``ctrl_clk_mon.sv``
     - 89.5 %
     - the clock never stops

What the figure does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A covered line was executed, not checked. The passing cases send empty
  frames only, so the histogram, segment finder and correlator lines count as
  covered on noise although no primitive of theirs is compared. No case, passing
  or failing, registers a segment at the output of ``seg_sl`` before it ends.
- A combinational block runs whenever one of its inputs changes, so each
  unconditional line in it counts as soon as the block runs once.
- Functions that only compute a parameter at elaboration keep counters that
  never count (41 lines in six files). A branch that ends in ``return`` inside
  a function stays at zero even when the function is called, which we
  confirmed with a small model, and this costs 6 lines in ``seg_assoc.sv`` and
  ``vote_store.sv``. Without these 47 lines the top-level figure would be
  96.0 %.
- Counters are merged over instances, so a line is covered when one of the 16
  lanes or one of the two superlayers ran it.
- A unit testbench must not let the evaluation order decide a result, because
  the coverage build orders the evaluation differently. ``tb_ctrl`` therefore
  drives its inputs away from the edges of the clock that samples them, and
  samples the counters 1 ps after their edges.

Four-state run
--------------

The release sign-off asks for a short four-state run that shows no unknown
control output after reset. Verilator has two states, so this run uses Icarus
Verilog 13 (``iverilog -g2012``), in which X and Z propagate as the language
defines them.

Elaboration
~~~~~~~~~~~

Icarus Verilog 13 cannot build ``dtt_top`` from its sources. We met these
constructs in turn:

.. list-table::
   :header-rows: 1

   * - Construct
     - Files
   * - unpacked and packed array parameters
     - ``rtl/gen/dtt_constants_pkg.sv``, ``hist_decode``
   * - assignment patterns with member names, ``'{default: ...}``
     - ``corr_ghost``, ``corr_match``, ``correlator``, ``seg_fit_lane``,
       ``seg_assoc``, ``seg_peak``, ``seg_sl``
   * - ``automatic`` declarations inside ``always`` blocks (44 lines)
     - ``seg_fit_lane``, ``hist_plane``, ``hist_way``, ``seg_assoc``,
       ``seg_peak``, ``seg_sl``
   * - ``string`` parameters passed down the hierarchy
     - ``vote_gen``, ``vote_table``, ``ram_sdp``
   * - a struct member indexed by a variable as an assignment target
     - generated SECDED decoders, ``fit_pkg``, ``hist_decode``, ``corr_ghost``
   * - a variable index in any but the last dimension of a packed array
     - ``fit_pkg``, ``hist_plane``, ``hist_way``, ``vote_expand``,
       ``vote_store`` (26 lines), after which Icarus stops on an internal
       assertion

We rewrote the first five on a copy of the sources without changing the
logic. The last needs the arrays flattened in five files, and Icarus gives no
report on the units after the assertion, so we leave the sources alone. ``tb/icarus/run.sh`` instead has
yosys elaborate the board with ``read_slang`` and ``proc`` only (plus
``bwmuxmap``, whose cell Icarus does not know) and write it out as a Verilog
netlist of processes, operators and memories. Icarus runs that netlist with
the models of ``sim/ecp5``.

A register without a reset or an initial value still starts as X, and the
memories keep their ``$readmemh`` contents or their zero fill. Every ``if`` and
``case`` has become a multiplexer, whose X select merges both inputs where the
RTL takes the ``else`` branch, so the netlist is in general more pessimistic
than the RTL. An X that it shows must be traced in the RTL before it is
called a design fault. The upset hook of ``tmr_copy`` is left out, as in
synthesis.

Stimulus
~~~~~~~~

The clocks follow the top-level testbench: the timing pair rises first at
100 ns, and the oscillator has a period of 20001 ps and starts at 3777 ps.
Every lane sends the idle words of its own count from the first crossing, bit i
at ``round(25000 i / 12)`` ps, with no delay or jitter, and all lanes are in
phase. The SPI chip select stays high, with SCLK and MOSI low.

The clock monitor releases the fast domains only after 16 good windows of
20.48 us. Unless ``+full_powerup`` is given, the testbench moves all three
copies of the monitor state to the release wait once the first good window has
been counted, which is the step the sixteenth window would take. This saves
300 us of identical idle windows, and the rest of the power-up runs unchanged.

Check
~~~~~

The window opens 4 crossings after the last of ``rst_proc``, ``rst_link_r``
and ``rst_link_l`` falls, and it lasts ``+check_span`` crossings (1000 by
default). Within it every bit of every output port is checked at each change
and every 1 ns, and a bit that is X or Z fails the run.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Notes
   * - ``status_o``
     - 4
     -
   * - ``reconfig_n_o``
     - 1
     -
   * - ``spi_miso_o``
     - 1
     - only with the chip select high
   * - ``fe_clk_o``
     - 4
     -
   * - ``clk_o``
     - 1
     -
   * - ``lane_o``
     - 8
     - empty frames only, since no hit is sent

The run also fails when the three resets are not all released by crossing
``+release_limit`` (3000). ``+force_at=N`` forces ``status_o[2]`` to X for one
crossing, N crossings into the window, and the run must then fail. The log
gives, for every port, the last time it was unknown and the release time of
each reset, so the whole power-up can be read as well.

.. code-block:: sh

   tb/icarus/run.sh                   # CI run, window of 1000 crossings
   tb/icarus/run.sh +force_at=100     # must fail
   tb/icarus/run.sh +full_powerup +release_limit=16000 +check_span=8000

Everything goes to ``build/fourstate`` (``dtt_top_net.v``, ``elaborate.log``,
``build.log``, ``run.log``). The script exits non-zero on a failed check, a
failed step, a missing result line or a time-out (``RUN_TIMEOUT``, 3000 s). It
is not yet called by ``make ci``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Resets released
     - Window, crossings
     - Result
   * - ``tb/icarus/run.sh``
     - 41.39 us (processing), 41.38 us (both links)
     - 1655 to 2655
     - PASS, no X or Z
   * - ``tb/icarus/run.sh +force_at=100``
     - as above
     - 1655 to 2655
     - FAIL, 27 samples of ``status_o`` from crossing 1755
   * - full power-up, window of 8000 crossings
     - 348.6 us (all three)
     - 13944 to 21944
     - PASS, no X or Z

In the full power-up run every lane locked at 476.4 us (crossing 19053) and
the output was enabled 62.5 ns later, so its last 2890 crossings were checked
with the output enabled and empty frames leaving. That run was made before the
shortcut and the ``+release_limit`` name were added, with the same check, and
took 60 minutes beside the other runs.

No output port was X or Z at any sample from 1 ns on, before the resets were
released as well. The control domain leaves its power-up reset from
initialised counters, and every output register is reset by it or by a fast
domain reset that it asserts.

Inside the board many registers are still X when the window opens. A dump of
every named register at that instant (memories excluded) found 22,698 of
69,495 bits unknown: pipeline registers without a reset in the vote
generators, histograms, segment finders and spy read paths, the sweep
registers of the lane aligners (``best_start``, ``run_start``,
``window_age``, ``error_count``) and the entry flags of the output framer,
whose FIFO is still empty. None of them reached a port in the window, but
idle lanes load few of them, so hits may still carry an X out.

Each of the first two runs took 10.5 to 11.5 minutes (2 minutes of yosys,
1 minute of Icarus compilation, the rest simulation), side by side on a shared
host. The simulation covers about 10 crossings per second while the fast
domains are held and about 4 once they run.

What is not covered
~~~~~~~~~~~~~~~~~~~

- The lanes do not lock within the default window, because a tap sweep takes
  165 to 210 us, so the output is never enabled there. Only the full power-up
  run, which is not quick enough for CI, covers the lock.
- No hit, no SPI access and no soft reset is sent, so only idle paths are
  exercised, and ``spi_miso_o`` is seen only with the chip select high.
- The run is of the elaborated netlist, not of the RTL, with the differences
  given above.
- The shortcut writes the monitor state by its netlist names and by the layout
  of its state record. A renamed register stops the build, and a reordered
  record most likely delays the release past ``+release_limit``, which fails
  the run without saying why.

Netlist smoke test
------------------

The release sign-off asks that the top-level testbench's smoke test passes on
the synthesised netlist. ``make smoke`` takes the stitched netlist of
``make synth`` (``build/synth/dtt_top.json``), writes it back as Verilog with
yosys and builds the unchanged harness of ``tb/top`` around it in place of the
RTL. Frames, register reads and the failure rules are those of the RTL run.

Build
~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Source
   * - fabric cells (``LUT4``, ``TRELLIS_FF``, ``CCU2C``, ``PFUMX``,
       ``L6MUX21``, ``TRELLIS_DPR16X4``)
     - ``cells_sim.v`` of the installed yosys, read in place with
       ``NO_INCLUDES`` defined
   * - ``DP16KD`` and ``MULT18X18D``
     - ``tb/smoke/ecp5/``
   * - I/O and clock primitives
     - ``sim/ecp5/``, as in the RTL run
   * - harness
     - ``tb/top/tb_top.sv``, ``tb_main.cpp`` and ``dtt_case.cpp``, unchanged

``cells_sim.v`` of yosys 0.69 declares ``DP16KD`` as an empty black box and
has no ``MULT18X18D``, so both have their own models here. The ``DP16KD``
model covers the x18 true dual-port mode and the x36 pseudo dual-port mode
without output registers, which are the only ones in the netlist, and stops
the run on any other setting. The multiplier model covers the combinational
mode only. Our models are placed ahead of ``cells_sim.v`` on the command line,
because Verilator keeps the first declaration of a module. ``NO_INCLUDES``
leaves out the Lattice flip-flop and I/O wrappers, which the netlist does not
use and which ``cells_sim.v`` would otherwise include twice.

Internal net and cell names are hidden (``rename -hide``) before the netlist
is written, Verilator runs with ``--protect-ids`` and the C++ is compiled at
``-O0``. With the names from synthesis, which carry their hierarchy, the first
build wrote 1.1 GB of C++, which did not compile in a useful time on the
shared host. Verilator still needs about 24 minutes for the 55 MB netlist, so
the model is rebuilt only when the netlist or a model is newer than it.

Block RAM contents
~~~~~~~~~~~~~~~~~~

The projection tables reach the device only as the ``INITVAL_00`` to
``INITVAL_3F`` parameters of their ``DP16KD`` cells, which nextpnr copies into
the bitstream. The simulation takes them from the same parameters and never
reads ``rtl/gen/*.mem``. Each ``INITVAL`` holds 16 words of 18 bits, each in
the low bits of a 20-bit field, and a 36-bit word at address a is the pair of
18-bit words 2a (low) and 2a + 1.

Two checks confirm that the images arrive:

- ``tb/smoke/netlist.py check`` decodes the parameters of every block RAM
  and compares the eight projection table RAMs (two superlayers, two copies,
  two halves) word for word with ``projection_ram0.mem`` and
  ``projection_ram1.mem``. Every other block RAM must start empty, and every
  one must be in a mode that the model covers.
- The generated case ``table_readback`` runs the ``idle`` traffic and then
  reads four table entries back through SPI (entries 0x00 and 0x7F of
  superlayer 0, 0x40 and 0x7F of superlayer 1). The expected words are
  computed from the ``.mem`` files by ``tb/smoke/table_case.py``, so they
  follow the images when the tables change. The case passes in the RTL run.

Cases
~~~~~

``idle``, ``reset_proc`` (processing reset in noise) and ``ecc_single``
(single-bit error injected into every RAM class, then a table load and read
back) from ``tests/cases``, and ``table_readback`` from
``build/smoke/cases``. All four pass in the RTL run.

Running
~~~~~~~

.. code-block:: sh

   make smoke                          # netlist of make synth, all four cases
   tb/smoke/run.sh idle                # named cases only
   NETLIST=other.json BUILD_DIR=build/x tb/smoke/run.sh
   tb/smoke/negative.sh                # the test must fail on bad inputs

The script fails every case when the netlist is missing, when the netlist
check fails, when yosys cannot write the netlist or when the build fails. A
case fails on a frame or read mismatch, on a crash and after
``CASE_TIMEOUT`` seconds (default 3600).

``negative.sh`` shows the test failing on four bad inputs: a missing netlist,
a netlist with one bit of a projection table image flipped (the netlist check
fails), the ``idle`` case with one bit of one expected frame changed (the run
fails on that frame), and a netlist with output lane 3 inverted behind its
gearbox by an ``INV`` cell (the run fails on the first checked frame). The
last one needs its own build of the netlist model, and
``--skip-inverted-lane`` leaves it out.

Results
~~~~~~~

At cc9b7ea all four cases pass on the netlist, in 11 to 13.5 minutes each
when run side by side, which is 29 to 44 times the RTL run time. The build
takes 26 to 31 minutes. The run record is ``runs/smoke-cc9b7ea.md``.

What is not checked
~~~~~~~~~~~~~~~~~~~

- The simulation has no delays. Cell and routing delays, set-up and hold are
  left to the timing reports of nextpnr.
- The netlist is the synthesised one, before placement and routing. The
  packed and routed design is not simulated.
- The cases send empty frames only, as in the RTL run, so no primitive of the
  histogram, segment finder or correlator is compared on the netlist.
- The ``DP16KD`` model follows the ``INITVAL`` layout and the port mapping
  that yosys uses for its block RAM cells. It has not been compared with
  the device. A read and a write of one address in the same cycle return the
  old word, which the device does not promise.
- The simulation is two-state, so an unknown value in the netlist cannot
  show. The four-state run covers the elaborated RTL only.
