# Line coverage of the RTL by the top-level cases

Commit 398a6cc, `flow/line_coverage.py` from an empty `build/coverage` with 8 jobs (Verilator 5.046, `--coverage-line`), on a host shared with other runs. The whole run took 7 min 9 s (user 38 min 54 s). The top-level build took about 6 minutes of it, and the unit suites ran beside it.

```
top: run.sh exit 0 after 428 s, log build/coverage/top.log
  FAIL unit-ctrl: exit 1 after 56 s, left out, see build/coverage/unit/unit-ctrl.log
FAIL unit suite unit-ctrl did not pass and is left out
top-level line coverage 94.5 %, target 90 %: met
```

The eight top-level cases that are expected to pass (`idle`, `review_noise_pair`, `reset_proc`, `reset_link_right`, `reset_link_left`, `drift_lanes`, `ecc_single`, `ecc_double`) all passed in the coverage build and cover 2690 of 2848 lines, which meets the 90 % target. The script still exited with 1, because `unit-ctrl` failed.

We expected less, since every case with a muon fails. The figure is high because the passing cases still run every block of the back end on noise, and Verilator counts a line of a combinational block as soon as the block is evaluated. A covered line is therefore not a checked line. These cases send empty frames only, so no primitive of the histogram, segment finder or correlator is ever compared.

## Top-level cases

Files without a counter (the four packages and `vote_adv.sv`) are left out of the table.

| File | Lines | Covered | Line coverage |
|---|---|---|---|
| `common/dc_sync_tmr.sv` | 8 | 8 | 100.0 % |
| `common/ram_sdp.sv` | 6 | 6 | 100.0 % |
| `common/tmr_reg.sv` | 3 | 3 | 100.0 % |
| `corr/corr_ghost.sv` | 94 | 92 | 97.9 % |
| `corr/corr_match.sv` | 136 | 131 | 96.3 % |
| `corr/correlator.sv` | 67 | 61 | 91.0 % |
| `corr/frame_fifo.sv` | 4 | 4 | 100.0 % |
| `corr/out_framer.sv` | 37 | 37 | 100.0 % |
| `ctrl/ctrl_bx_link.sv` | 35 | 35 | 100.0 % |
| `ctrl/ctrl_clk_div.sv` | 2 | 2 | 100.0 % |
| `ctrl/ctrl_clk_mon.sv` | 38 | 34 | 89.5 % |
| `ctrl/ctrl_counters.sv` | 98 | 90 | 91.8 % |
| `ctrl/ctrl_evt_cross.sv` | 26 | 26 | 100.0 % |
| `ctrl/ctrl_por.sv` | 3 | 3 | 100.0 % |
| `ctrl/ctrl_proc.sv` | 130 | 121 | 93.1 % |
| `ctrl/ctrl_regs.sv` | 133 | 124 | 93.2 % |
| `ctrl/ctrl_rst_seq.sv` | 5 | 5 | 100.0 % |
| `ctrl/ctrl_rst_stage.sv` | 3 | 3 | 100.0 % |
| `ctrl/ctrl_rst_sync.sv` | 3 | 3 | 100.0 % |
| `ctrl/ctrl_secded_dec.sv` | 9 | 0 | 0.0 % |
| `ctrl/ctrl_secded_enc.sv` | 9 | 0 | 0.0 % |
| `ctrl/ctrl_spi.sv` | 36 | 36 | 100.0 % |
| `ctrl/ctrl_sync.sv` | 7 | 7 | 100.0 % |
| `ctrl/ctrl_top.sv` | 14 | 14 | 100.0 % |
| `fit/seg_fit_lane.sv` | 137 | 100 | 73.0 % |
| `hist/hist_bank.sv` | 3 | 3 | 100.0 % |
| `hist/hist_decode.sv` | 14 | 9 | 64.3 % |
| `hist/hist_plane.sv` | 92 | 92 | 100.0 % |
| `hist/hist_queue.sv` | 18 | 18 | 100.0 % |
| `hist/hist_ram.sv` | 4 | 4 | 100.0 % |
| `hist/hist_way.sv` | 86 | 86 | 100.0 % |
| `link/link_align.sv` | 243 | 232 | 95.5 % |
| `link/link_fifo.sv` | 13 | 13 | 100.0 % |
| `link/link_rx.sv` | 106 | 101 | 95.3 % |
| `peak/seg_assoc.sv` | 295 | 288 | 97.6 % |
| `peak/seg_peak.sv` | 176 | 176 | 100.0 % |
| `peak/seg_sl.sv` | 117 | 108 | 92.3 % |
| `spy/spy_ring.sv` | 14 | 14 | 100.0 % |
| `spy/spy_top.sv` | 56 | 44 | 78.6 % |
| `top/dtt_top.sv` | 13 | 13 | 100.0 % |
| `vote/vote_evt.sv` | 14 | 14 | 100.0 % |
| `vote/vote_expand.sv` | 87 | 87 | 100.0 % |
| `vote/vote_fifo.sv` | 11 | 11 | 100.0 % |
| `vote/vote_gen.sv` | 109 | 108 | 99.1 % |
| `vote/vote_lutram.sv` | 2 | 2 | 100.0 % |
| `vote/vote_store.sv` | 240 | 237 | 98.8 % |
| `vote/vote_table.sv` | 92 | 85 | 92.4 % |
| total | 2848 | 2690 | 94.5 % |

## Least covered files

| File | Missed lines | Cause |
|---|---|---|
| `ctrl_secded_enc.sv`, `ctrl_secded_dec.sv` | 9 each | Only the functions that build the check masks at elaboration carry counters. The coding itself is continuous assignments, which have none. |
| `hist_decode.sv` | 5 | `low_sets`, an elaboration-time function |
| `seg_fit_lane.sv` | 37 | No noise candidate reaches the fit, so the job load, the row stepping, the lead and trail choice and the best-fit update never run. |
| `spy_top.sv` | 12 | The cases read the first hit spy only, never the second one, a segment spy or the frame spy. |
| `ctrl_clk_mon.sv` | 4 | The timing clock never stops, so the monitor never leaves the run state for the lost state. |
| `correlator.sv` | 6 | `single_table`, an elaboration-time function |
| `ctrl_counters.sv` | 8 | `step_numbers` (7 lines, elaboration only), and no counter ever takes three events in one cycle. |
| `seg_sl.sv` | 9 | No segment is registered at the output (lines 304 to 310), no head is stored and no missing layer is filled. |
| `vote_table.sv` | 7 | No case reads the vote table back. |
| `ctrl_proc.sv` | 9 | No case reads a lane word (0x0110 to 0x011F), the sweep flag or the spy pointers, the crossing phase never slips, and the bridge never reaches its default state. |
| `ctrl_regs.sv` | 9 | BX_LOAD, LANE_MASK and SPY_ENABLE are never written or read, and the bus never reaches its default state. |

Elaboration-time functions account for 41 missed lines in six files. Early `return` branches of functions account for 6 more (`k_limit_of` in `seg_assoc.sv`, `clamp_k` in `vote_store.sv`). A copy of `clamp_k` in a small model, called 514 times, kept all three of its branch lines at zero, so we take these lines as lost by Verilator rather than missed by the cases. Without the 47 lines the figure would be 2690 of 2801 lines (96.0 %).

## All top-level cases

For comparison only, the ten failing top-level cases were run in the same build, and all 18 were merged:

```
COVERAGE=1 JOBS=8 tb/top/run.sh single_muon review_vertical_871mm review_mirror_ghost \
  review_drift16_last_slot full_lanes muons_noise link_errors reset_proc_muon drift_muon ecc_single_muon
python3 -c "import glob, sys; sys.path.insert(0, 'flow'); import coverage as c; \
  print(c.table(c.merge(sorted(glob.glob('build/coverage/top/coverage/*.dat')), 'build/coverage/scratch/all', 'top'), 'all')[0])"
```

| File | Passing cases | All 18 cases |
|---|---|---|
| `seg_fit_lane.sv` | 73.0 % | 95.6 % |
| `link_align.sv` | 95.5 % | 95.9 % |
| `seg_assoc.sv` | 97.6 % | 99.0 % |
| `seg_sl.sv` | 92.3 % | 93.2 % |
| total | 94.5 % | 95.8 % |

Every other file stays the same. Even with the muons, `seg_sl` registers no segment before the runs stop at their first wrong frame, and `seg_fit_lane` never takes a best fit (lines 314 to 319).

## Unit testbenches

This figure is separate and is not part of the sign-off. Five suites passed with 62 coverage files (`unit-link` 23, `unit-corr` 20, `unit-hist` 12, `unit-vote` 6, `unit-seg` 1). Only the files that a unit testbench compiles are listed.

| File | Lines | Covered | Line coverage |
|---|---|---|---|
| `common/dc_sync_tmr.sv` | 8 | 8 | 100.0 % |
| `common/ram_sdp.sv` | 6 | 6 | 100.0 % |
| `common/tmr_reg.sv` | 3 | 3 | 100.0 % |
| `corr/corr_ghost.sv` | 94 | 94 | 100.0 % |
| `corr/corr_match.sv` | 136 | 136 | 100.0 % |
| `corr/correlator.sv` | 67 | 61 | 91.0 % |
| `corr/frame_fifo.sv` | 4 | 4 | 100.0 % |
| `corr/out_framer.sv` | 37 | 37 | 100.0 % |
| `fit/seg_fit_lane.sv` | 137 | 137 | 100.0 % |
| `hist/hist_bank.sv` | 3 | 3 | 100.0 % |
| `hist/hist_decode.sv` | 14 | 9 | 64.3 % |
| `hist/hist_plane.sv` | 92 | 92 | 100.0 % |
| `hist/hist_queue.sv` | 18 | 18 | 100.0 % |
| `hist/hist_ram.sv` | 4 | 4 | 100.0 % |
| `hist/hist_way.sv` | 86 | 86 | 100.0 % |
| `link/link_align.sv` | 243 | 226 | 93.0 % |
| `link/link_fifo.sv` | 13 | 13 | 100.0 % |
| `link/link_rx.sv` | 106 | 101 | 95.3 % |
| `peak/seg_assoc.sv` | 295 | 292 | 99.0 % |
| `peak/seg_peak.sv` | 176 | 176 | 100.0 % |
| `peak/seg_sl.sv` | 117 | 117 | 100.0 % |
| `vote/vote_evt.sv` | 14 | 14 | 100.0 % |
| `vote/vote_expand.sv` | 87 | 87 | 100.0 % |
| `vote/vote_fifo.sv` | 11 | 11 | 100.0 % |
| `vote/vote_gen.sv` | 109 | 108 | 99.1 % |
| `vote/vote_lutram.sv` | 2 | 2 | 100.0 % |
| `vote/vote_store.sv` | 240 | 237 | 98.8 % |
| `vote/vote_table.sv` | 92 | 92 | 100.0 % |
| total | 2214 | 2174 | 98.2 % |

`unit-ctrl` failed in its coverage build, so no unit figure covers `ctrl`, `spy` or `dtt_top`:

```
FAIL 488790 ns: bx_link lag 45834 to 45834 ps
```

The normal build of the same testbench measures 33334 ps and passes, and the check accepts 25000 to 42000 ps. A build with `--coverage-line` alone, without the wrapper's bound module, fails in the same way. The test clocks of `tb_ctrl` give the processing and the right link clock coincident rising edges, so whether the Gray synchroniser in `ctrl_bx_link` takes the new count at that edge or one link cycle later depends on the order of evaluation. The instrumentation changes that order. We left the testbench as it is.

## Failure on bad input

With the files of the run above, `flow/line_coverage.py --no-run` exits with 0. Each bad input below made it exit with 2, and the files were restored afterwards.

| Change to `reset_proc.dat` | Message |
|---|---|
| removed | `coverage file .../top/coverage/reset_proc.dat is missing or empty` |
| cut after 3000 bytes | `... has no header or is cut off` |
| cut after 50 lines | `the files of tb_dtt hold different numbers of counters: idle.dat 4424, ..., reset_proc.dat 49, ...` |
| replaced by one word | `... has no header or is cut off` |

Before the file check was added, `verilator_coverage` merged the cut and the replaced file without an error, and the figure fell to 94.4 % in both cases.

## Normal build

`tb/top/run.sh` with and without the change was run with a stand-in `verilator` that records its arguments, and the arguments were identical. A normal build of the changed script into its own folder then passed `idle` in 14.7 s, against 24 to 41 s for the same case in the coverage build.

## Not checked

- Toggle, branch and expression coverage are not measured. Verilator writes branch counts into the lcov file, but loops unrolled per bit dominate them (3096 of the 7350 in `hist_way.sv`), so we do not report them.
- The run was repeated with the build in place (1 min 5 s, same figures), but a second run from scratch was not made.
