# terebellum-dtt

SystemVerilog image of a barrel muon drift-tube trigger board on an
LFE5U-85F-8BG381. The board receives hits from the front ends of one chamber on
16 LVDS lanes, votes every hit pair into a Hough-style histogram of crossing,
position and slope for each of the two phi superlayers, finds and fits peaks,
matches the superlayers and sends at most two 40-bit primitives per crossing,
exactly 48 crossings after the crossing they belong to. A bit-exact Python
model is the reference.

The design is described in `doc/specification.rst` and the unit sections under
`doc/spec/`, the pins and registers in `doc/interface.rst`, the model in
`doc/model.rst`, and the design review in `doc/design_review.rst`.

## Build and test

The test command is

    make ci

which CI runs from `.ci/run` on a clean checkout. It needs yosys 0.69 with
read_slang, nextpnr-ecp5 0.11, Verilator 5.046 and Icarus Verilog 13 on the
PATH (the machine image provides them), and Python 3.11 with numpy and pytest,
which `.ci/run` installs. `make ci` runs these steps. After the generated constants, the probe cases
and the pins, every step runs side by side, and the copy check and the
packing start when the synthesis is done.

| Step | Target | What it checks |
|---|---|---|
| Generated constants | `constants` | `rtl/gen/` equals a fresh run of `model/gen_constants.py` |
| Probe cases | `probe-cases` | the stimuli and expected frames of the nine `probe_*` cases equal a fresh run of `tb/top/probe_cases.py` |
| Lint | `lint` | Verilator `-Wall` on the whole RTL and the primitive models |
| Pins | `check-pins` | every port has one pin and standard, banks, sides, A/B pairs, clock frequencies; also shown failing on a bad LPF |
| Test suites | `suites` | the model's pytest, every unit testbench, the top-level testbench cases, each held to its expected result in `tests/suites.txt` |
| Synthesis | `synth` | every unit with `synth_ecp5`, in parallel, stitched into one netlist |
| Copies | `check-tmr`, `check-tmr-negative` | every triplicated register survives as three copies; the count is shown failing on a netlist built without the attributes |
| Place-and-route gate | `check-pnr-negative` | the seed gate and the run summary fail on probe runs that miss timing, on altered logs (hold, missing files, unparsed lines, copies outside their band) and on the allow-fail options |
| Packing | `pack` | `nextpnr-ecp5 --pack-only` for the device |
| Planted faults | `mutants` | each fault of `flow/mutants.tsv` is caught by a check |

The suites print one line each and close with `N passed, M failed`. A suite
listed as `miss` in `tests/suites.txt` is a known failing test. It must still
fail, and it is listed under known issues below.

Runs outside CI:

| Target | Run |
|---|---|
| `make model` | the Murphi models of the histogram bank (needs `apt-get install rumur`) |
| `make faults` | single upsets in every class of triplicated and plain register and of distributed RAM, and directed RAM upsets, at the pins, checked against the model |
| `make coverage` | line coverage of the RTL by the passing top-level cases, and separately by the unit testbenches |
| `make four-state` | the board from power-up in Icarus with idle lanes, every control output checked for X and Z after reset |
| `make figures` | the model's efficiency and burst figures into `runs/model/` |
| `make cases` | regenerate the CI cases in `tests/cases/` |
| `make ooc` | each unit placed and routed alone, a third above its clock |
| `make pnr`, `make pnr-seeds` | place and route on the committed seed, or on four seeds (`PNR_JOBS` at a time); `pnr-seeds` fails unless the committed seed and one other meet every clock and hold |
| `make smoke` | the top-level testbench on the synthesised netlist: `idle`, `reset_proc`, `ecc_single` and a table read-back, and the block-RAM images checked against the table |
| `make long` | the design background (20,000 crossings) and the full-lane burst at the pins, frames and the late-vote and lost-hit counters |
| `make golden` | the golden image: synthesis, place and route on seed 1, bitstream, lint, pin check and the flash check's own tests |
| `make flash` | the flash image from `make pnr`'s configuration and the golden image, checked by `flow/check_flash.py`; stops while `make pnr` has no output |
| `make full` | all of the above |

`build/` holds every output and is not committed.

## Status

Each row names the run its figure comes from. The test results, synthesis
and packing figures are from `.ci/run` on a clean clone of commit a23fff0,
which passed in 17 minutes 1 second (68 suites, 0 failed, 4 known misses,
no planted fault survived), with the same synthesis figures as at 2a5239f,
whose logic it holds. Later commits change only the README. The data path follows revision 3 of the plan: slot groups of
two crossings, a vote path sized for the mean rate whose words go straight
into the histogram's ways before their own scan read, late words skipped
and counted, and the shorter back-end schedule.

| Target | Status | Figure | Source |
|---|---|---|---|
| Right crossing for at least 95 % of four-hit tracks at the design background | met in the model, with the RTL equal to the model at the pins in every CI case | 95.62, 95.42 and 95.47 % on seeds 1 to 3 (120,000 crossings each) with the hit-table vote path as built (73.29, 73.36 and 73.59 % with the four-builder vote path at ec363f2); the pair rule with every word landed keeps 96.28, 96.00 and 96.07 % | `runs/model/background.md`, `runs/vote-path-capacity.md` |
| Every hit received, counted, spied and associated in the full-lane burst; skipped vote words equal in the model and the RTL | met in simulation | no hit lost in the burst; the vote generator's words and skip count equal the model's in its unit testbench, and every vote word, scan word, segment and frame of the burst equals the model in the core testbench | `unit-vote-burst`, `core-full_lanes`, `top-full-lanes`, `runs/model/bursts.md` |
| Histogram protocol model-checked | met | both Murphi models pass for the bank with votes handed straight into the way under the issue rule and its 45-cycle lead (38,009 states) and for the read-modify-write pipeline (666,925 states), and fail on four planted faults | `doc/spec/hist.rst`, `make model` |
| Primitives exactly 48 crossings after their crossing | met in simulation for every CI case | 42 top-level cases pass at the pins bit for bit against the model and true time, primitives included, through resets of each fast clock domain, stops of the timing clock, reloads of the crossing counter to another latency in traffic, drifting and late lanes, SECDED injection and the full-lane burst | `tests/suites.txt`, top group |
| Control stays up through a loss of the crossing clock, lanes realign and histograms clear within 100 ms of its return | met in simulation | correct frames 460.0 us after the return, with the PLL models' lock time | `clock_loss`, `clock_loss_reconfig`, `doc/spec/verification.rst` |
| Long runs equal to the model at the pins | met in simulation | at aad2bff, with the revision-3 vote path, the design background (20,064 crossings) and the full-lane burst equal the model frame for frame and counter for counter | `make long`, `runs/faults-aad2bff.md` |
| Full design synthesised and packed | met | every unit synthesised and stitched; packing reports 264,670 logic cells (316 %) and 74,772 flip-flops (89 %) at 2a5239f (265,158 and 73,220 at 13ed7c3) | `make pack` in `.ci/run` at 2a5239f |
| Fits the device | open | 211,810 LUT4-equivalents against 83,640 and the plan's budget of 66,500 at 2a5239f, with every distributed RAM of the data path protected (211,522 at 13ed7c3, 190,904 at a849741, 182,118 at ec363f2, 168,981 for the first data path); every unit of the data path is over its budget; flip-flops (74,772), EBRs (122) and multipliers (68) fit | `make synth` in `.ci/run` at 2a5239f, review row D24 |
| Every clock met, placed and routed at full size | open | cannot run until the design fits; the place-and-route gate fails until then | review row D24 |
| Triplicated copies survive synthesis and sit in three bands | copies met, bands not yet placed | 300 triplicated registers, 7,647 flip-flops in copies, each with three copies | `runs/rev2-c4b6d2c.md` |
| Single upsets in protected state never reach the outputs | met for the triplicated registers and the distributed RAMs in simulation, open for four classes of plain registers | 219 of 226 register upsets pass at 2ed012a, as at aad2bff, every one in a triplicated class among them, and the 7 failures are in the same four plain classes; with the RAMs protected 104 of 104 sampled RAM upsets in 13 classes and the 3 directed upsets pass at 13ed7c3 and again at 2a5239f, against 38 of 40 and 0 of 3 on the unprotected RAMs of 2ed012a; both negative checks held; the register rows were not rerun after 2ed012a | `runs/speed-size-2a5239f.md`, `runs/faults-ram-13ed7c3.md`, `runs/faults-ram-2ed012a.md`, `make faults` |
| Golden image and flash layout | golden image met, flash open | the golden image is routed on the full device with every clock met and no hold violation on seeds 1 to 4 at 027d675; the flash check passes a stand-in and rejects six bad images; the operational image is not assembled | `runs/golden-027d675.md`, `make golden` |
| Every port has its pin and I/O standard | met | 40 port bits, banks and sides checked against the package database | `make check-pins` |
| Each unit a third faster than its clock when placed alone | open for the vote generator, segment finder and link receiver | histogram plane 117.0 and 113.6 MHz, correlator 119.9 and 113.9, control 115.9, 110.0 and 121.2 (all against 107); vote generator 44.10, 48.38 and 45.59 with router2 at f88e0b8, and 51.44 on seed 3 with the default router, which did not finish seeds 1 and 2 in 60 minutes (42.61, 42.62 and 45.64 with router2 at 2f4e8e1; 100.0, 93.5 and 98.6 for the first data path); segment finder 104.99 and 101.03 at 3e9f807 (96.45 and 90.73 at f66f4ab; 115.7 and 110.3 for the first data path); one lane's link clock 158.7 MHz on seed 1 against 160 | `runs/speed-size-2a5239f.md`, `runs/vote-prep-f88e0b8.md`, `runs/seg-timing-3e9f807.md`, `runs/ooc-timing-cc9b7ea.md`, `runs/rev2-c4b6d2c.md` |
| Planted faults caught by CI | met | 4 of 4 active rows, one in the constraints and one in the flow; two rows retired when their lines were removed | `flow/mutants.tsv`, `make mutants` |
| Smoke test passes on the synthesised netlist | met | `idle`, `reset_proc`, `ecc_single` and `table_readback` pass on the netlist of 13ed7c3 (and of a849741 and 1b467fd); four bad inputs were caught by `tb/smoke/negative.sh` at cc9b7ea | `runs/smoke-fbc2fdc.md`, `runs/smoke-1b467fd.md` |
| No unknown control output after reset in a four-state run | met on the elaborated netlist | every bit of the status, reconfiguration, SPI, front-end clock, forwarded clock and output lane pins free of X and Z over crossings 1,655 to 2,655 at a849741 (and at 6b942b4) | `make four-state`, `runs/vote-gen-timing-a849741.md` |
| Testbench covers 90 % of the RTL's lines | met by line count; `make coverage` exits 1 | 97.0 % of the top level's lines from 34 passing top-level cases at 6b942b4; three clock-loss cases timed out at 600 s in the coverage build and are left out | `runs/coverage-6b942b4.md` |

## Known issues

Each item is open. A test that fails stays in `tests/suites.txt` as a known
miss with the same reason.

Size and timing
- The design does not fit the device (review row D24). The units synthesised
  alone add up to 211,810 LUT4-equivalents against 83,640 and the plan's
  budget of 66,500 (`make synth` at 2a5239f): vote generators 87,268
  (budget 10,000), segment finders 75,160 (17,000), histogram planes 18,710
  (18,000), link receivers 16,458 (10,500), correlator and framer 6,928
  (3,500). This is more than the 168,981 of the first data path and the
  190,904 of a849741. The first data path's four builders kept only 73 % of
  four-hit tracks, and the vote generator that reaches 95 % takes about
  17,100 per superlayer more than they did (34,257 against 17,138 before its
  RAMs were protected). The protection of every data-path RAM adds about
  12,600 per superlayer. The
  segment finder's association enumerates the first 8 combinations of a
  candidate in one pass (21,637 per superlayer alone), and the vote
  generator's pending words and pick take 18,164 per superlayer alone. The
  three copies of the vote generator's store and place copies add 8,771 per
  superlayer (`runs/vote-ram-2f4e8e1.md`), SECDED and three copies in the
  segment finder 3,857 and the frame FIFO's copies 146
  (`runs/seg-ram-f66f4ab.md`). After packing a TRELLIS_DPR16X4 takes six
  LUT places, not the two that the project counts, so the vote generator's
  copies take about 18,400 LUT places each. The histogram planes fell from
  24,314 to 18,710 when the issue rule's compare changed from the sign of
  the lead to a bound of 45. The bound's carry chain lengthens the plane's
  longest path, and ABC maps the rest of the plane to that slower target in
  fewer, deeper LUTs. The mapping is proved equal to ABC's input, and the
  plane's netlist equals the RTL in simulation
  (`runs/hist-size-13ed7c3.md`). The plane still places at 114.63 MHz alone
  on seed 1.
  Place and route at full size therefore has not run, and
  every clock, hold, the copy bands and the routed delays of the clock
  crossings are unchecked.
- The vote generator misses its clock alone by a factor of 2.1 to 2.4, and
  it stays slower than the first data path's 100.0, 93.5 and 98.6 MHz (at
  20,906 LUT4-equivalents, whose vote path kept only 73 % of four-hit
  tracks). Three reworks of the revision-3 unit have each missed: the rework
  of the store, builders and pick (a849741, 54.57, 54.85 and 53.30 MHz), the
  voted copies of its RAMs (2f4e8e1, 42.61, 42.62 and 45.64 with router2,
  default router unfinished) and the preparation of each table job a cycle
  ahead of its write on top of the copies (f88e0b8, 44.10, 48.38 and 45.59
  with router2, 51.44 with the default router on seed 3, which did not
  finish seeds 1 and 2 in 60 minutes). At f88e0b8 it takes 43,634
  LUT4-equivalents per superlayer (43,438 before) and 71 % of the device's
  LUT places alone. Every seed ends in the pick loop, from a place's offer
  through one port's 64-entry priority tree and the win into that place's
  next offer, with about 3.3 ns of logic and 83 to 87 % routing, because the
  32 places and eight trees spread over most of the device
  (`runs/vote-prep-f88e0b8.md`). A smaller table or a pick over two cycles
  would shorten it, but a place that waits a cycle before offering its next
  group keeps only about 94.5 %, a pick without the urgent class 93.79 % on
  seed 2, and a table of 12 + 12 places 95.31 % on seed 2
  (`runs/vote-path-capacity.md`).
- The segment finder reaches 104.99 and 101.03 MHz alone on seeds 1 and 2
  at 3e9f807, at 37,580 LUT4-equivalents, against 107.01 and against the
  first data path's 115.7 and 110.3 (96.45 and 90.73 at f66f4ab with its
  RAMs protected, 98.20 and 94.63 at 67eea24, 91.75 and 91.92 at 29e687f).
  Both seeds end in the selection of the kept combination, from a lane's
  chi2 through the compare and the win decision into `win_set` and
  `win_combo` (9.52 and 9.90 ns, about 7.1 ns of routing toward the
  multipliers), and on seed 2 the products behind it take as long
  (`runs/seg-timing-3e9f807.md`). Three reworks have missed 107 MHz
  (29e687f, 67eea24 and 3e9f807), and a fourth, which registered the kept
  lane's positions beside its combination, routed at 102.72 and 94.56 MHz and
  was not kept. Its association takes 12 cycles against the plan's 8, so no
  stage can be added without moving the output cycle.
  Hold is not reported out of context.
- `.ci/run` took 17 minutes 1 second on a clean clone of a23fff0 (11
  minutes 11 seconds at 13ed7c3, 11 minutes 28 seconds at 2245de3, 16
  minutes 52 seconds at 12b7b4a, 9 minutes 53 seconds at ec363f2). The
  synthesis of the vote generators sets its length. Each took 828 s at
  a23fff0 against 554 s at 13ed7c3, and each segment finder 499 s against
  326 s.
  Verilator's lint of the whole design took about 5 minutes at 12b7b4a and
  85 s at a849741, where the vote generator's pick converts faster; the lint
  and the planted fault that lint catches both pay it.

Function
- The efficiency target is met with about half a point of margin (95.42 %
  on seed 2). Each cycle between release and issue costs about 0.3 points
  (`runs/vote-path-capacity.md`), so a timing fix of the vote generator
  that adds a cycle must be measured again on the three seeds.
- The long runs are not in CI. The association store empties its places
  when bx[11] changes, which assumes that bx counts without jumps (a reset
  empties the store anyway), and the clear costs about 1,600
  LUT4-equivalents per superlayer. The vote generator's store clears old
  places only in idle cycles, so its guarantee against aliased stamps
  depends on the load.
- The full-lane burst loses a muon beside it at offsets up to 16 crossings
  after the burst starts, while the burst's words fill the hit table and its
  hits queue on the muon's lanes (`runs/model/bursts.md`). In the vote
  generator's burst case releases lag up to 46 cycles behind ``E(S)``.
- Late pair votes at the design background are 5,020 to 5,436 per 120,000
  crossings, because a hit of a group's second slot at k = 15 must start
  within 4 crossings of its stamp. About 60 % of the sent primitives are
  false.
- The distributed RAMs of the data path correct one flipped bit by three
  voted copies (the vote generator's store and place copies, the segment
  finder's records and delay lines, the frame FIFO) or by SECDED (the
  segment finder's stamp copies), in place of SECDED everywhere (review row
  D32). A word with one upset copy stays so until it is written again,
  because nothing scrubs these memories, so a second upset in the same bit
  of another copy is not masked. The valid bits, pointers and pipeline
  registers beside them are plain flip-flops.
- An upset in a hit-table place's base can move its words by up to 64
  crossings (review row D33). The histogram refuses and counts a word whose
  read is not 1 to 45 cycles ahead of its issue, the longest lead of a
  legitimate word, which catches the turn alias and every word moved to a
  crossing later than ``bx - 6``, but not a word moved to an earlier group
  whose read is still ahead.
- The histogram still adds the ring turn through an even-weight column, so a
  stale word with one further flipped bit decodes as a corrected current
  word for 16 of the 64 data bits (review row D29, planned, and
  `test_stale_word_with_one_upset_reads_as_zero`, an expected failure). The
  change needs the code in `model/dtt/secded.py` and the scan write-back of
  `hist_way` together.
- The segment finder's events 1 and 2 pulse once per candidate, while the model counts every extra
  combination. A hit released after its candidate has read the store is not
  associated, which the model reproduces.
- The vote generator sends a hit whose table entry is uncorrectable to
  association with the entry as stored, injected bits included, while a read
  back of the same entry reads the half as zero (`unit-vote-bad-entry`).
  The specification leaves this output open. The words of such a place take
  their ports and are not issued, as specified.
- The correlator keeps no release buffer, so its events 4, 5 and 7 are
  always zero and ECC injection class 4 has no RAM behind it.
- Eye tracking under a one-bit phase wander loses 1, 6 and 16 hits in 10,000
  at 1, 3 and 10 ppm (`unit-link-drift`), and 1 or 2 of 1,280 per lane on a
  1,200 ps ramp at 10 ppm (`unit-link-ramp`). A probe samples about three
  words past the eye's edge at each contact, and a lane has one sampler, so a
  hit in flight at a contact is lost and counted as a parity or word error.
  The first four errors of a probe excursion stay out of the error window, so
  a contact no longer reloads the lane, but the first four errors of a link
  burst that starts inside an excursion are not counted either. A probe
  contact is confirmed before the tap moves, which lowers the wander the loop
  follows to about 55 ppm.
- A lane without jitter is placed at tap 64, or 8 taps from the last edge
  that the sweep's hunts saw, not at the bit centre, because the sweep sees
  no failing tap. The unit check for such a lane asks for at least 175 ps
  from the bit edge. With lanes that drift from time zero, 2 of 16
  exploratory lock runs placed the tap within 91 to 135 ps of an edge and
  lost hits; these runs are not in the case file.
- The link receivers grew to 16,458 LUT4-equivalents and 11,662 flip-flops
  for 16 lanes at 08624a0 (unit synthesis), and one lane's link clock
  reaches 158.7 MHz on seed 1 of its timing harness against 160, on the FIFO's
  full-flag compare; seeds 2 to 8 reach 165.3 to 178.0 MHz.
- A late lane of LANE_MASK keeps agreeing up to 73.4 ns of extra delay and
  disagrees at 73.6 ns, on both sides, against the specification's about
  75 ns. The bound applies to the delay at lock: the delay tracker absorbs
  later drift, so a late lane that drifts past it disagrees only after its
  next relock.
- COUNTER 185 (frame sent) counts only the frames that the correlator wrote
  while the output was enabled, not the empty frames that leave every
  crossing while it is disabled (`top-probe-frames-disabled`, a known miss).
- After a processing reset the crossing counter can load from the default
  reference lane and latency if that lane is ready before the configuration
  shadow arrives (found by reading the code; in six simulated release
  timings the configuration arrived first). Hits that arrive during a
  processing reset are dropped without an event. A lane with 1,000 ps of
  jitter locked 261 us after release, later than the default idle period of
  the top-level cases.
- Frames enter the framer only while the output is enabled, but no case has
  hits before the output is enabled, so removing that gate fails no test.
  The correlator's check that a frame's t0 is bx - 46 is covered only by its
  unit test. `frames_sent` reads its counters at stimulus lines placed just
  after the measured rise of status pin 1, so a change in lock or reload
  timing moves them, and its window of one counter sweep (93 crossings) would
  pass a loss of up to about 110 frames. After a jump of `bx` (a reload,
  BX_LOAD or a phase slip) the frames in flight are dropped uncounted, and
  the vote generator flushes its table and stages. After a backward step
  the queued hits wait for the new count and release late (790 words
  dropped at their read after a 100-crossing step, against 149 without it,
  in `unit-vote-jump`). A step of about half the count range with hits
  queued could make an overdue hit look early, so that its words are
  refused; this was found by reasoning and is not tested.
- Events of one kind in several ways or superlayers in the same cycle count
  once (histogram, correlator), so the histogram's drop counts can read low.
- Model: the mirror ghost of review row D11 (threshold 3) lies 3 crossings
  before the muon and is sent (`test_mirror_ghost_threshold3`, an expected
  failure).
- An upset can lock an event counter's LFSR at all ones, which then reads as
  saturated until the next processing reset. A correlator ghost-store slot can
  keep stray identities for up to four groups after a jump of `bx`.

Verification not yet built or run
- Line coverage was not rerun on revision 3 of the vote path. Upset
  injection and `make long` were rerun at aad2bff
  (`runs/faults-aad2bff.md`), and the netlist smoke test and the four-state
  run pass at a849741. The registers of the hit table's places and pick have
  no upset hook, while the word builders' place copies take RAM upsets.
- Line coverage is 97.0 % at 6b942b4
  (`runs/coverage-6b942b4.md`), but `make coverage` exits 1 because three
  clock-loss cases time out at 600 s in the coverage build.
- Four classes of plain registers fail upset injection
  (`runs/faults-aad2bff.md`). A flipped lock bit in the clock monitor's
  synchroniser, and an upset of the voted control reset, which clears that
  synchroniser, are taken as a loss of PLL lock, and the board holds every
  fast domain in reset for about 0.5 ms of frames. An upset of the voted
  right-link reset clips one frame, after which every frame leaves in its
  crossing. An upset of the SPI chip-select synchroniser can return one read
  as zero. The synchronisers inside `link_rx` have no upset hook.
- Fault injection places 3 to 5 upsets per triplicated class and one per bit
  of every plain register, in mid-traffic of noise cases whose frames are
  empty, so upsets in the histogram, vote and segment classes are seen only
  through framing and the crossing field. RAM upsets (8 per class) use the
  muon cases `five_muons` and `muons_noise`, and only RAMs built from
  `ram_lut` take them. No upset is placed during
  alignment, resets or register accesses. The top-level harness stops at the
  first clipped frame, so a domain reset that recovers cannot pass.
- No reset of the control domain is tested, because control is reset only at
  power up.
- Verilator does not count lines in functions, so the control SECDED
  functions show no covered line. The golden image's RTL is
  not instantiated by the top-level testbench, so its lines are outside the
  figure.
- The four-state run simulates a netlist that yosys elaborates from the RTL
  (`read_slang` and `proc`), because Icarus 13 cannot compile the RTL itself
  (variable indices in packed arrays of five files end in an internal
  assertion). Its multiplexers are more pessimistic than the RTL. Its default
  window of 1,000 crossings ends before the lanes lock, and the one run
  through lock (60 minutes) used an earlier build of the testbench. It takes
  about 11 minutes and is not in CI. No hits or register accesses are sent.
- The smoke test runs two-state with no delays on the netlist before place
  and route, and its cases carry only empty frames, so no trigger primitive
  is compared. It builds for about 26 to 31 minutes and runs 30 to 45 times
  slower than the RTL. Its DP16KD model covers only the x18 and x36 modes
  without output registers and its multiplier is combinational; neither was
  compared with the device.
- Clock loss is tested with at most two stops per case, in the timing clock's low
  phase, with no change of frequency or phase, and the recovery time is that
  of the PLL models, which lock after about ten edges. The heartbeat pin is
  only seen low (its first toggle comes after 335 ms), and the phase of the
  front-end clocks is not checked.
- The clock-crossing check (`tb/unit/ctrl/check_crossings.py`) judges the
  elaborated design of `ctrl_top` and `dtt_golden`, not the routed netlist
  and not the whole of `dtt_top`, whose elaborated netlist (1.5 GB) did not
  fit the check's memory. It accepts a 2-of-3 vote of three copies as a
  flip-flop, allows any logic in front of a register that takes
  handshake-held data, and does not judge ports and device primitives (PLL
  locks, SPI pins). The processing reset releases the crossing mark in
  `clk_fe` through a flip-flop that is not synchronised to `clk_fe`.
- The frame FIFO's six new reset synchronisers are not yet in upset
  injection, and `make faults` has not been rerun since 027d675. An upset of
  the voted processing or right-link reset now also empties the other side
  of the frame FIFO.
- Place and route at full size cannot pass its gate until the design fits,
  so `make pnr-seeds` and `make full` fail on the board. The gate was
  exercised on the golden image, where seeds 1 to 4 meet every clock with no
  hold violation. `make check-pnr-negative` shows it failing on real probe
  runs and altered logs, but nextpnr never reported a real hold violation
  here, so the hold rule was tested only on lines written in its format.
- The output lanes' timing budget (`doc/interface.rst`, output lane timing)
  leaves 423 ps of a 2,083 ps bit and 2.1 ns of output phase before half a
  crossing, but only the pin skew comes from the device's data. Board and
  cable skew, PLL and data-dependent jitter, the collector's setup, hold and
  sampling point and the device path of the output phase are assumed, and
  nothing was measured on a board.
- The operational image is not in the flash, because it cannot be routed
  until the design fits. Nothing was loaded on a device, so the fallback to
  the golden image and the requested reload are unchecked. The golden image
  has no testbench of its own and no four-state run. Its placement needs
  `BEL` attributes on the left PLL and both edge clocks, which the full
  design may need as well.
- The ECP5 primitive models assume a DELAYF step of 25 ps, MOVE on its falling
  edge, the IDDRX2F bit order and a one-cycle ODDRX2F latency. None is
  confirmed against the device. The spy and counter memories assume that an
  EBR read of the word written in the same cycle leaves the write intact.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesisable SystemVerilog, one folder per unit, `rtl/gen/` generated by `model/gen_constants.py` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `model/` | the reference model, its generator, writers and tests |
| `tb/` | the top-level testbench (`tb/top`), upset injection (`tb/fault`), the four-state run (`tb/icarus`), the processing-core testbench (`tb/core`) and the unit testbenches |
| `tests/` | CI cases written by the project (`tests/cases`) and the suite list |
| `formal/murphi/` | the histogram bank's Murphi models |
| `constraints/` | the LPF |
| `flow/` | synthesis, checks, place and route, planted faults |
| `doc/` | specification, interface, review |
| `runs/` | records of the runs that decided something |
