# Segment finder size, 71ac0dd to 67eea24

`seg_sl` was synthesised alone with `flow/synth.sh seg_sl OUT -GSL=0` and
placed alone on seeds 1 and 2, side by side, with the command of the previous
record and `--detailed-timing-report`:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/seg_sl.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --detailed-timing-report \
      --report rN.json --log rN.log

The before figures are those of 29e687f in `runs/seg-timing-29e687f.md`,
whose segment finder 71ac0dd still has.

## Cause

Synthesis gives every compare wider than 4 bits a carry chain, also when one
side is a constant, so that the 264 lane thermometers of stage 9, the live
time and deadline of the hit store and the saturation of every contrast each
took two to eight CCU2C. Stage 2 compared every place with both ends of both
windows (192 compares of 10 bits), although for any column offset at most
one end of a window depends on the span. The sort keys of stages 3 to 5
carried the place, which never decides a compare across banks. Stages 7 to 9
carried the 512 row bits in three registers each, and stage 10 selected
16 row bits and a 3-bit count per lane from 32 rows. Each fit lane built five
lead and three trail sums and then selected one of each.

## Fix

- Stage 1 picks one window bound per bank and choice from the span, and
  stage 2 makes one compare per place and choice. Elaboration checks that no
  window is bounded at both ends.
- Sort keys hold no place, 10 bits within a bank and 12 across banks.
- Stages 7 to 9 carry the pair bits and the options that fit (224 bits). Each
  lane selects the eight options of its row and forms the row again in
  stage 10. The rank in the row counts the combinations since the last one
  that starts a row, so the count before the row is not selected.
- Each fit lane selects the operands of its lead and trail terms ahead of one
  adder each and saturates on the bits above the contrast.
- Compares with constants are split at bit 4 or tested on the upper bits.

The lockstep against 71ac0dd on random planes, hits, configurations and
resets (seeds 1 to 4, 60,000 cycles each, not committed) compared
every candidate, lane combination, chi2, segment and event in every cycle and
found no difference. It failed with 26 differences when the reference's low
window compare was changed from `>=` to `>`. The unit testbench passes and
fails on its planted chi2, the core testbench passes its self-test and 13
cases, the top-level cases `single_muon`, `muons_noise`,
`review_four_peaks_one_group`, `track_five_hits` and `muon_cell_repeats`
pass, and `make lint` passes.

## Results

| | 71ac0dd | 67eea24 |
|---|---|---|
| LUT4, CCU2C, DPR16X4 | 24,708, 5,497, 601 | 24,069, 4,252, 601 |
| LUT4-equivalents | 36,904 | 33,775 |
| flip-flops | 11,483 | 10,620 |
| logic cells placed (TRELLIS_COMB) | 43,586 | 39,405 |
| Fmax, seed 1 | 91.75 MHz | 98.20 MHz |
| Fmax, seed 2 | 91.92 MHz | 94.63 MHz |
| worst path, seed 1 | stage 11, 10.90 ns | first two peaks of a slot, 10.18 ns |
| worst path, seed 2 | stage 11, 10.88 ns | stage 11, 10.57 ns |
| register inputs over 9.35 ns, seed 1 | 142 | 26 |
| register inputs over 9.35 ns, seed 2 | 62 | 56 |

Worst arrival of the stages that came near 9.35 ns, from the detailed net
timing of 67eea24:

| Stage | Seed 1 (ns) | Seed 2 (ns) |
|---|---|---|
| first two peaks of a slot | 10.18 | 10.09 |
| association stage 11 | 9.65 | 10.57 |
| place lookup of the hit store | 9.99 | 9.85 |
| association stage 3, cap count | 9.65 | 9.56 |
| selection of the winning combination and its set | 9.11 | 9.58 |
| association stage 6 | 8.92 | 9.43 |
| products of the kept combination | 8.82 | 9.27 |
| association stage 10 | 8.73 | 9.08 |

The worst paths of 67eea24:

    seed 1
    clk-to-q  0.40  0.40 Source u_peak.final_pair_LUT4_Z_22_D_...
    setup     0.00 10.18 Source u_peak.final_pair_LUT4_Z_28_C_..._TRELLIS_FF_Q.DI
    2.65 ns logic, 7.54 ns routing, 12 logic cells
    seed 2
    clk-to-q  0.40  0.40 Source u_assoc.s10_on_TRELLIS_FF_Q_1_DI_...
    routing   2.98 10.57 Net u_assoc.lane_combo_..._PFUMX_ALUT_Z[4] (32,83) -> (77,68)
    setup     0.00 10.57 Source u_assoc.lane_combo_TRELLIS_FF_Q_55.M
    2.21 ns logic, 8.36 ns routing, 10 logic cells

## Tried and not kept

A search for the lane's bit by nibble in stage 11 (the nibble from the counts
of the nibbles before it, the bit from the rank left over) mapped one lane's
search and decode to 175 LUT4 in 12 cells in a row instead of 350 in 15, and
brought the unit to 33,416 LUT4-equivalents. Stage 11 then left the worst
paths, but seed 1 gave 84.10 MHz on the place lookup of the hit store
(11.89 ns, 9.16 ns of it routing) and seed 2 99.24 MHz, so it was not kept.

The compares of the 3-bit peak counts, which are at most 4, were rewritten on
bits 1 and 0. `seg_peak`, synthesised with only the candidate fields that
association reads, grew from 5,935 to 5,995 LUT4-equivalents.

## Not run or not met

- 107 MHz is not met. Besides the first two peaks and stage 11, the place
  lookup, the cap count and, on seed 2, the selection and stage 6 miss.
- The synthesis of 67eea24 reports that ABC aborted in its last step
  (`&mfs`, an assertion in `Abc_LitIsCompl`) after writing its mapping, and
  yosys went on with that mapping. The figures above are from that netlist.
- Seeds other than 1 and 2, hold, place and route of the full design, `make
  ci`, `make long`, upset injection and the netlist smoke test were not run.
- Pruning (192 compares of 14 bits in stage 6) and the peak finder are
  unchanged.
