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
| `make faults` | single upsets in every class of triplicated register at the pins, checked against the model |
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

Each row names the run its figure comes from. The test results are from
`.ci/run` on a clean clone of commit 08624a0, which passed in 9 minutes 41
seconds; the synthesis and packing figures are from commit 4cef4a4 as each
row says.

| Target | Status | Figure | Source |
|---|---|---|---|
| Right crossing for at least 95 % of four-hit tracks at the design background | met in the model | 95.79 +- 0.41 % (seed 1, 2,397 tracks), 95.32 +- 0.45 % (seed 2) | `runs/model/background.md`, `runs/model/background_seed2.md` |
| Zero late votes for hits within the front-end bound | met in the model | 0 in the full-lane burst; 420 per 60,000 crossings, all from hits queued beyond the bound | `runs/model/bursts.md`, `test_late_pair_votes_come_only_from_hits_beyond_the_bound` |
| Histogram protocol model-checked | met | both Murphi models pass for the position-order scan | `doc/spec/hist.rst` |
| Primitives exactly 48 crossings after their crossing | met for the cases that carry no primitive | 15 top-level cases pass at the pins against true time, through resets of each fast clock domain, one and two stops of the timing clock, drifting and late lanes, SECDED injection, and one frame sent per crossing after each reset | `tests/suites.txt`, top group |
| Control stays up through a loss of the crossing clock, lanes realign and histograms clear within 100 ms of its return | met in simulation | correct frames 460.7 us after the return, with the PLL models' lock time; status pins, STATUS and a refused processing-side read checked during the loss | `clock_loss`, `clock_loss_reconfig`, `doc/spec/verification.rst` |
| Long runs with zero late votes and zero lost hits | open | 29,468 late votes dropped by the histogram of superlayer 0 in 20,000 background crossings and 155 in the full-lane burst (review row D22); no primitive arrives (D23) | `make long` at 38d083c, `doc/spec/verification.rst` |
| Bit-exact agreement with the model at the pins | open | no case with a primitive passes (review row D23) | known issues |
| Full design synthesised and packed | met | every unit synthesised and stitched; packing reports 201,098 logic cells (240 %) and 71,671 flip-flops (85 %) | `runs/synth-ef135d4.md`, section 4cef4a4 |
| Fits the device | open, three rounds missed | 168,981 LUT4-equivalents against 83,640 at 4cef4a4 (207,195 at dcbc002); flip-flops (71,671), EBRs (166) and multipliers (78) fit | `runs/synth-ef135d4.md`, review row D24 |
| Every clock met, placed and routed at full size | open | cannot run until the design fits | review row D24 |
| Every target at once on this device | conflict | the logic floors of the board at the required rates come to about 96,000 to 107,000 LUT4-equivalents against 83,640; the fastest schedule found leaves at most two spare cycles at floor logic depths | `runs/architecture-bounds.md`, review row D25 |
| Triplicated copies survive synthesis and sit in three bands | copies met, bands not yet placed | 306 triplicated registers, 8,118 flip-flops in copies, each with three copies | `runs/synth-ef135d4.md` |
| Single upsets in protected state never reach the outputs | met for the triplicated registers in simulation, open for four classes of plain registers | 132 of 132 upsets in the 42 triplicated register classes; 85 of 92 in the 22 classes of plain reset and synchroniser registers, at cc9b7ea and again at 57fc106; the negative check caught; RAM bits by the `ecc_single` and `ecc_double` cases | `runs/faults-cc9b7ea.md`, `make faults` |
| Golden image and flash layout | golden image met, flash open | the golden image is routed on the full device with every clock met and no hold violation on seeds 1 to 4 at 027d675 with the present clock monitor; the flash check passes a stand-in and rejects six bad images; the operational image is not assembled | `runs/golden-027d675.md`, `make golden` |
| Every port has its pin and I/O standard | met | 40 port bits, banks and sides checked against the package database | `make check-pins` |
| Each unit a third faster than its clock when placed alone | open for the vote generator | control, correlator, spy buffers, histogram plane, link receiver, framer and one superlayer's segment finder (115.7 and 110.3 MHz on seeds 1 and 2) meet it; the vote generator reaches 100.0, 93.5 and 98.6 MHz against 107 | `runs/ooc-ef135d4.md`, `runs/ooc-timing-cc9b7ea.md` |
| Planted faults caught by CI | met | 3 of 3 active rows, one in the constraints and one in the flow; row 2 retired when its line was removed | `flow/mutants.tsv`, `make mutants` at 08624a0 |
| Smoke test passes on the synthesised netlist | met | `idle`, `reset_proc`, `ecc_single` and `table_readback` pass on the netlists of cc9b7ea and 4cef4a4; four bad inputs caught by `tb/smoke/negative.sh` at cc9b7ea | `runs/smoke-cc9b7ea.md` |
| No unknown control output after reset in a four-state run | met on the elaborated netlist | every bit of the status, reconfiguration, SPI, front-end clock, forwarded clock and output lane pins free of X and Z for 1,000 crossings after the resets at 398a6cc; a planted X is caught | `make four-state`, `doc/spec/verification.rst` |
| Testbench covers 90 % of the RTL's lines | met by line count, see known issues | 94.9 % (2,839 of 2,992 lines) from the ten passing top-level cases at 57cf24a; `make coverage` exits 0 | `runs/coverage-cc9b7ea.md` |

## Known issues

Each item is open. A test that fails stays in `tests/suites.txt` as a known
miss with the same reason.

Size and timing
- The targets conflict on this device (review row D25,
  `runs/architecture-bounds.md`). Two independent estimates and a third pass
  that tried to break them put the least logic that the required rates need
  (95 %, the full-lane burst without a late vote, SECDED, both superlayers on
  one board) at about 96,000 to 107,000 LUT4-equivalents for the board
  against 83,640. The fastest schedule found for 48 crossings (groups of two
  slots, a one-crossing margin, peaks in position order, association of bins
  b - 1 to b, ghosts only before the segment) keeps 96.18 % in the model but
  leaves at most two spare cycles at floor logic depths, and the units built
  so far came out at about twice their floors. The changes that would close
  it change requirements and are the owner's: one superlayer per board,
  parity on the histogram words with the burst sized for the mean, or a
  reading of the burst that allows late votes.
- The design does not fit the device (review row D24). The units synthesised
  alone add up to 168,981 LUT4-equivalents against 83,640 at 4cef4a4
  (`runs/synth-ef135d4.md`). The segment finders take 54,450 for two
  superlayers, the histogram planes 41,986, the vote generators 41,812 and
  the link receivers 15,366. This is the third round of reduction (388,445 at 0511ac5,
  207,195 at dcbc002). The remaining size follows from the rates that the
  95 % efficiency needs, which the model shows cannot be lowered
  (`runs/model/backend_budget_study.md`), so a fit needs a different back
  end. Place and route at full size therefore has not run, and every clock,
  hold, the copy bands and the routed delays of the clock crossings are
  unchecked. No placement picture of the board exists yet. The one picture
  shows one superlayer's segment finder placed alone
  (`runs/ooc-ef135d4-seg_sl.png`).
- A vote generator that pairs one place per cycle and shares one word builder
  reached 5,997 LUT4-equivalents per superlayer, but halves the hit rate to
  the mean and the word rate to 2 per crossing. It was not adopted.
- The vote generator misses 107 MHz alone, at 100.0, 93.5 and 98.6 MHz on
  seeds 1 to 3 (`runs/ooc-timing-cc9b7ea.md`). Its worst paths run from the
  round-robin grant into the table's EBR address and through three chained
  carries into the store's last-allowed-k bound. The segment finder now meets
  its target, with association's knockout as its worst path (8.64 and 9.07
  ns), and the histogram plane meets it by less than 1 %. Hold is not
  reported out of context, and two runs of the same synthesis can differ by
  up to 10 % in Fmax on one seed.
- `.ci/run` took 14 minutes 40 seconds on a clean clone of 4cef4a4 on a
  quiet machine, and 19 to 47 minutes when other builds shared it. The
  synthesis of the two segment finders (about 11 minutes) is now its longest
  branch.

Function
- No segment reaches the correlator in time (review row D23). After a group's
  scan start 27 cycles remain to the first output bit, and the segment finder
  raises `group_done` 56 cycles after it. No implementation of the present
  schedule can meet it, so every case that carries a primitive fails at the
  pins and in the core testbench (`top-single-muon`, `top-vertical`,
  `top-mirror-ghost`, `top-drift16`, `top-full-lanes`, `top-muons-noise`,
  `top-link-errors`, `top-reset-proc-muon`, `top-drift-muon`, `top-ecc-muon`,
  `core-*`).
- `make long` fails: at the design background the histogram of superlayer 0
  drops 29,468 late votes in 20,000 crossings, and 155 in the full-lane
  burst, and no primitive arrives. Only the first failing counter is printed.
- The specification itself misses its burst rule. With the limit of two
  expansions per cycle in a queue model, 10, 26 and 42 vote words are late
  in the full-lane, shower and queued bursts, where it expects none with 24
  ways (`runs/architecture-bounds.md`, section on the burst).
- The vote generator reaches the histogram through two ports of one word per
  cycle, 4 words per crossing. The design background needs about 7 and the
  full-lane burst about 28 (review row D22, `unit-vote-burst`). Its latency
  from a hit to its first word is 12 cycles against a budget of 5.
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
  BX_LOAD or a phase slip) the frames in flight are dropped uncounted.
- Model: the mirror ghost of review row D11 (threshold 3) lies in the slot
  group before the muon's and is sent (`test_mirror_ghost_threshold3`, an
  expected failure). About half of the sent primitives at the design
  background hold no muon segment of their crossing (1,628 of 3,071,
  `runs/model/background.md`), mostly three-hit segments a few crossings
  before or after a muon.
- Late pair votes at the design background are not zero (420 in 60,000
  crossings). Every one comes from a hit queued behind two or more others on
  its lane, beyond the front-end bound, which the specification shows 48
  crossings cannot absorb.
- The vote generator pairs in lane-merge order. When a store overflow meets a
  partner that arrives out of (S, lane) order, its pairs can differ from the
  model's. Its late-pair event counts pairs, the model counts pairs and
  crossings.
- Events of one kind in several ways or superlayers in the same cycle count
  once (histogram, correlator).
- In the histogram code a stale word with one further flipped bit decodes as a
  corrected current word for 16 of the 64 data bits.
- An upset can lock an event counter's LFSR at all ones, which then reads as
  saturated until the next processing reset. A correlator ghost-store slot can
  keep stray identities for up to four groups after a jump of `bx`.

Verification not yet built or run
- Four classes of plain registers fail upset injection
  (`runs/faults-cc9b7ea.md`). A flipped lock bit in the clock monitor's
  synchroniser, and an upset of the voted control reset, which clears that
  synchroniser, are taken as a loss of PLL lock, and the board holds every
  fast domain in reset for about 0.5 ms of frames. An upset of the voted
  right-link reset clips one frame, after which every frame leaves in its
  crossing. An upset of the SPI chip-select synchroniser can return one read
  as zero. The synchronisers inside `link_rx` have no upset hook.
- Fault injection places 3 to 5 upsets per triplicated class and one per bit
  of every plain register, in mid-traffic of noise cases whose frames are
  empty, so upsets in the histogram, vote and segment classes are seen only
  through framing and the crossing field. No upset is placed during
  alignment, resets or register accesses. The top-level harness stops at the
  first clipped frame, so a domain reset that recovers cannot pass.
- No reset of the control domain is tested, because control is reset only at
  power up.
- Line coverage is 94.9 % from the ten passing top-level cases at 57cf24a
  (`runs/coverage-cc9b7ea.md`), but those cases send empty frames, so a
  covered line of the histogram, segment finder or correlator is not a checked
  one. Verilator does not count lines in functions. The golden image's RTL is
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
