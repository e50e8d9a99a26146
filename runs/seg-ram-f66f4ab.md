# Protected RAMs of the segment finder and the frame FIFO, 5a494ef to f66f4ab

`seg_sl` was synthesised alone with `flow/synth.sh seg_sl OUT -GSL=0` and
placed alone on seeds 1 and 2, side by side, with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/seg_sl.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --detailed-timing-report \
      --report rN.json --log rN.log

The segment finder of 5a494ef synthesises to the same figures as that of
67eea24, so the placed figures before are those of `runs/seg-size-67eea24.md`.
The framer was synthesised with `flow/synth.sh out_framer OUT` for its size
and, for timing, with the ODDRX2F model in place of the black box as the
correlator section describes, then placed on seeds 1 and 2 before and after.

## Cause

Review row D32 asks that every RAM of the data path corrects one flipped
bit. The association store of the segment finder (three stamp copies of
256 x 12 and 48 record memories of 16 x 21), the five `seg_delay` lines
(16 x 208, 88, 20, 88 and 272) and the frame FIFO (8 x 96) were distributed
RAM without a check. One upset between a write and its read changed a place
choice, a stored hit, a waiting position or a frame, and the primitive
differed from the model.

## Fix

- `rtl/common/secded.sv` holds an extended Hamming encoder and decoder of any
  width, with the column layout in `rtl/common/secded_pkg.sv`, and
  `tb/unit/secded` checks them (suite `unit-secded`).
- The stamp copies carry 6 check bits (18-bit words). They are read in the
  cycle before the place lookup with the cell at the port and decoded into a
  register, and the write of that cycle is forwarded. An uncorrectable word
  reads as the hit's own start, which blocks a valid place.
- The records, the delay lines and the frame FIFO are three voted copies
  (`ram_lut_tmr`).

Every memory is built from `ram_lut` leaves. One memory of each shape was
synthesised alone at f66f4ab in a small wrapper (not committed) with
`ram_lut`, `ram_lut_tmr`, or `ram_lut` with `secded_enc` and `secded_dec`
(`synth_ecp5`, LUT4-equivalents):

| Shape | Plain | Three copies | SECDED |
|---|---|---|---|
| 256 x 12, stamp copy | 368 | 790 | 626 |
| 16 x 21, record | 12 | 57 | 160 |
| 16 x 208, positions | 104 | 520 | 2,368 |
| 8 x 96, frame FIFO | 48 | 240 | 495 |

SECDED wins only for the deep stamp copy, and its decoder was moved out of
the place lookup. Everything else is voted.

In `rtl/peak/seg_assoc.sv` only the stamp copy block (old lines 176 to 185,
now 176 to 204) and the record memory of `g_place` (old lines 246 to 252, now
265 to 269) changed. The `seg_delay` instances are unchanged, because the
copies sit inside `rtl/fit/seg_delay.sv`.

## Other memories of the RTL

| Memory | File | Kind | Check |
|---|---|---|---|
| histogram ways | `hist_ram` in `hist_way` | EBR | SECDED (72, 64) with the ring turn |
| projection tables and hit table entries | `ram_sdp` in `vote_table` | EBR | SECDED (72, 64) per 56-bit half |
| link FIFO | `dc_ram` in `link_fifo` | EBR | SECDED (36, 29) in `link_rx` |
| event counters | `ctrl_counters` | EBR | `ctrl_secded` over 40 bits |
| spy rings | `spy_ring` in `spy_top` | EBR | `ctrl_secded` over 64 bits |
| vote store, pairing rings, hit table places | `ram_lut` in `vote_pair`, `vote_build` | LUT RAM | none, vote generator |
| ghost store ring and valid bits | `corr_ghost` | flip-flops, all 32 entries read at once | none |
| t0 of each FIFO entry | `out_framer` | flip-flops, all 8 read at once | none |
| valid bits and halves of the store | `seg_assoc` | flip-flops | none |

Synthesised alone, the correlator holds no DPR16X4, and the 24 DPR16X4 of
the framer were the FIFO.

## Verification

- A lockstep of `seg_sl` against a renamed copy of the 5a494ef sources on
  random planes, hits, configurations and resets compared every candidate,
  lane combination, chi2, segment and event in every cycle. Seeds 1 to 4 of
  200,000 cycles found no difference. With the forward of the early stamp
  read removed it failed on seeds 1 and 2 with 1,442 and 1,893 differences,
  the first an event 6 missing in cycle 194.
- The same lockstep built with `DTT_FAULT` placed one upset per run through
  the `ram_lut` hook, 872 runs of 12,000 to 20,000 cycles in all: 42 over
  the stamp copy (its check bits), two record memories and the four delay
  lines, then 80 and 750 over read data bits of a stamp copy, a record
  memory and the position and kept-hit delays. Every run of f66f4ab passed.
  The same runs on a build whose votes take copy 0 and whose decoder passes
  the data unchanged failed 5 times (4 stamp upsets and 1 record upset, 1 or
  2 differences each), so most single upsets in this harness never reach the
  compared signals, and the runs show the correction only for those few.
- `unit-secded` passes 350,350 words and fails on a decoder that no longer
  repairs data bit 0. `unit-seg` passes and fails on its planted chi2,
  `unit-corr` passes its cases and 12 seeds, the core testbench passes its
  self-test and 13 cases, the top-level cases `single_muon`, `muons_noise`,
  `review_four_peaks_one_group`, `track_five_hits`, `muon_cell_repeats` and
  `reset_proc_muon` pass, and `make lint` passes.

## Results

| | 67eea24 / 5a494ef | f66f4ab |
|---|---|---|
| `seg_sl` LUT4, CCU2C, DPR16X4 | 24,069, 4,252, 601 | 25,930, 4,240, 1,611 |
| `seg_sl` LUT4-equivalents | 33,775 | 37,632 |
| `seg_sl` flip-flops | 10,620 | 10,656 |
| `seg_assoc` alone, LUT4-equivalents | 21,637 | 25,323 |
| logic cells placed (TRELLIS_COMB) | 39,405 | 47,294 |
| Fmax, seed 1 | 98.20 MHz | 96.45 MHz |
| Fmax, seed 2 | 94.63 MHz | 90.73 MHz |
| worst path, seed 1 | first two peaks, 10.18 ns | first two peaks, 10.37 ns |
| worst path, seed 2 | stage 11, 10.57 ns | stage 11, 11.02 ns |
| register inputs over 9.35 ns, seeds 1 and 2 | 26, 56 | 164, 227 |
| place lookup, seeds 1 and 2 | 9.99, 9.85 ns | 8.10, 8.33 ns |
| stages 1 and 2 from the records, seeds 1 and 2 | 9.53, 8.64 ns | 9.53, 10.93 ns |
| early stamp read and decoder, seeds 1 and 2 | | 7.30, 7.20 ns |
| `out_framer` LUT4, CCU2C, DPR16X4 | 333, 60, 24 | 383, 60, 72 |
| `out_framer` LUT4-equivalents, flip-flops | 501, 291 | 647, 291 |
| `out_framer` `clk_proc`, seeds 1 and 2 | 183.45, 171.82 MHz | 143.35, 168.89 MHz |
| `out_framer` `sclk`, seeds 1 and 2 | 176.15, 172.77 MHz | 166.47, 168.07 MHz |

The worst paths of f66f4ab:

    seed 1
    clk-to-q  0.40  0.40 Source u_peak.final_pair_LUT4_Z_26_D_...
    setup     0.00 10.37 Source u_peak.final_pair_LUT4_Z_27_D_..._TRELLIS_FF_Q_1.M
    2.75 ns logic, 7.62 ns routing, 12 logic cells
    seed 2
    clk-to-q  0.40  0.40 Source u_assoc.s10_on_TRELLIS_FF_Q_1_DI_...
    routing   2.61 11.02 Net u_assoc.s10_on_TRELLIS_FF_Q_1_DI_...
    setup     0.00 11.02 Source u_assoc.lane_combo_TRELLIS_FF_Q_23.M
    2.33 ns logic, 8.69 ns routing, 10 logic cells

The stamp copy's decoder left the place lookup, which gained about 1.7 ns.
The three copies of the records cost stage 1 its vote and a wider spread,
and on seed 2 it became the second worst path. The worst paths themselves
are in logic that did not change, and they lost 0.2 to 0.5 ns with a fifth
more logic cells placed. The framer's `clk_proc` path on seed 1 is the write
enable, which now drives 72 DPR16X4 (6.98 ns, 5.49 ns routing).

## Not run or not met

- 107 MHz is still not met by the segment finder, and stage 1 now misses it
  on seed 2 as well.
- Seeds other than 1 and 2, hold, place and route of the full design,
  `make ci`, `make long`, `make faults` and the netlist smoke test were not
  run. The correlator did not change and was not placed again.
- The upset runs use the lockstep harness, which is not committed, and not
  the board's fault harness. The `ram_lut` hook waits `#(fault_ps)` in the
  time unit the simulator gives the module, which was 1 ns in this harness.
- The valid bits, their halves, the delay pointers and the pipeline
  registers of the segment finder are plain flip-flops, as are the
  correlator's ghost store and the framer's t0 registers.
