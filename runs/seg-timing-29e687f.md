# Segment finder placed alone, 7e568a7 to 29e687f

`seg_sl` was synthesised with `flow/synth.sh seg_sl OUT -GSL=0` and placed
alone with the command of `flow/ooc.sh` on seeds 1 and 2, side by side:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/seg_sl.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --report rN.json --log rN.log

The runs of 29e687f and the seed-1 run of 7e568a7 added
`--detailed-timing-report`, which only extends the report with the arrival
at every register, so that every failing stage is seen and not only the one
path that nextpnr prints. The seed-1 run of 7e568a7 gave 87.11 MHz with and
without it. The target is 107 MHz (9.35 ns).

## Cause

At 7e568a7 about 740 register inputs missed 9.35 ns on seed 1, spread over
association stages 6, 7, 9, 10 and 11, the products of the segment stage,
the first two peaks of a slot and the store lookup. Routing was 75 to 80 %
of every worst path, and each of them had 10 to 14 routed hops:

    routing  4.46  4.86 Net u_assoc.s7_rows... (83,92) -> (60,24)
    ...
    setup    0.00 11.48 Source u_assoc.s7_count_TRELLIS_FF_Q_33.DI
    2.57 ns logic, 8.91 ns routing                          (seed 1)
    routing  2.84  3.23 Net u_assoc.group_ahead[10] (96,90) -> (39,90)
    ...
    2.78 ns logic, 9.35 ns routing                          (seed 2, 12.12 ns)

Stage 9 added the group counts in three carry chains in a row and then
compared the 10-bit sums with each lane's number. Stage 6 subtracted the
pruning bound from y in one chain and compared in a second. Stage 7 built
every row bit as an AND of six pair bits. The products took an AND-OR over
the eight lanes' positions and coefficients in front of the multipliers.
Stage 8 and stage 5 had 3.5 and 2.2 ns of slack.

## Fix

- Stage 5 forms both pruning ends beside y, so stage 6 is one compare per
  end. Stage 6 also registers, for every four-layer row, the options of
  layers 2 and 3 that fit with its first two, so a row bit is an AND of three.
- The counts before a row are summed within groups of eight rows in stage 8
  and over the four groups in stage 9, clipped to 15. Stage 9 registers a
  thermometer per row and lane, and stage 10 finds a lane's row with one AND.
- Stage 0 and stage 1 keep their per-layer copies of the bank rows, t0 and
  the span. Synthesis had merged them into one register each.
- The winning lane's combination is registered with the decision, the
  positions of all options wait in LUT RAM beside the lanes, and each
  multiplier sees one 4:1 select and one coefficient table. The first
  version of this read the set through one shared register, and synthesis
  then derived the table bits from one another in five LUTs (12.26 ns on
  seed 2), so every layer and sum now reads its own kept copy.

The unit testbench writes the same log as before, and the core testbench
(self-test and 13 cases) and the five top-level cases `single_muon`,
`muons_noise`, `review_four_peaks_one_group`, `track_five_hits` and
`muon_cell_repeats` pass. A lockstep of the new RTL against 7e568a7 on
random planes, hits, configurations and resets (3 runs of 200,000 cycles,
not committed) compared every candidate, lane combination, chi2, segment
and event in every cycle and found no difference; it failed on a planted
change of the overflow threshold.

## Results

| | 7e568a7 | 29e687f |
|---|---|---|
| Fmax, seed 1 | 87.11 MHz | 91.75 MHz |
| Fmax, seed 2 | 82.48 MHz | 91.92 MHz |
| worst path, seed 1 | stages 6 to 7, 11.48 ns | stage 11, 10.90 ns |
| worst path, seed 2 | stages 8 to 9, 12.12 ns | stage 11, 10.88 ns |
| register inputs over 9.35 ns, seed 1 | 740 | 142 |
| register inputs over 9.35 ns, seed 2 | not recorded | 62 |
| LUT4, CCU2C, DPR16X4 | 24,999, 5,895, 533 | 24,708, 5,497, 601 |
| LUT4-equivalents | 37,855 | 36,904 |
| flip-flops | 13,567 | 11,483 |
| logic cells placed | 44,807 | 43,586 |

Worst arrival per stage on seed 1, from the detailed net timing:

| Stage | 7e568a7 (ns) | 29e687f (ns) |
|---|---|---|
| association stage 6, pair bits | 10.69 | 9.12 |
| association stage 7, rows and counts | 11.48 | 8.91 |
| association stage 8 | 5.87 | 8.99 |
| association stage 9 | 11.37 | 8.24 |
| association stage 10 | 11.31 | 7.54 |
| association stage 11 | 11.03 | 10.90 |
| association stage 1 | 10.21 | 10.06 |
| store lookup | 10.60 | 9.92 |
| products | 11.37 | 9.96 |
| selection | 8.34 | 10.67 |
| first two peaks of a slot | 10.53 | 10.25 |
| count of extra peaks | 9.20 | 10.17 |
| segment stage | 9.56 | 9.74 |

The worst path of 29e687f, seed 2:

    clk-to-q  0.40  0.40 Source u_assoc.s10_on_TRELLIS_FF_Q_DI_...
    routing   1.99  2.39 Net u_assoc.lane_combo_TRELLIS_FF_Q_5_DI_...
    ...
    routing   1.03 10.88 Net u_assoc.lane_combo_TRELLIS_FF_Q_5_DI_LUT4_B_Z[4]
    setup     0.00 10.88 Source u_assoc.lane_combo_TRELLIS_FF_Q_84.M
    2.40 ns logic, 8.48 ns routing

Stage 11 runs through eleven logic cells. Its nibble sums were written as
gates in this change, and synthesis kept them as a ripple. With carry chains
the same stage took between 9.81 and 11.73 ns in earlier runs, so it needs a
shallower search for the set bit of a rank either way.

## Tried and not kept

A peak finder that picks only the first peak of slot 0 in the last scan
cycle and registers the first two peaks of each half of the places for the
other three candidates brought the pick down from 10.5 to 8.7 ns, but cost
1,700 to 3,800 LUT4-equivalents in `seg_sl`. Synthesis maps the whole unit
against its deepest path, and with the peak pick shortened that depth fell
from 5,361 to 4,079 ps, which made the rest of the unit larger as well. The
unit then exceeded 37,855, so the peak finder of 7e568a7 stays.

## Not run or not met

- 107 MHz is not met. Besides stage 11, the selection of the winning
  combination (10.67 ns), the first two peaks (10.25), the extra-peak count
  (10.17), association stage 1 (10.06), the products (9.96), the store lookup
  (9.92), the segment stage (9.74) and the scan-word layer counts (9.65) miss
  on seed 1.
- Seeds other than 1 and 2, hold (not reported out of context) and place and
  route of the full design were not run.
- `make ci`, `make long`, upset injection and the netlist smoke test were not
  run. `make lint` passes.
