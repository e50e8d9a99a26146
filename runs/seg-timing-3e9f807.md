# Segment finder placed alone, f4c344d to 3e9f807

`seg_sl` was synthesised with `flow/synth.sh seg_sl OUT -GSL=0` and placed
alone on seeds 1 and 2, side by side, with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/seg_sl.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --detailed-timing-report \
      --report rN.json --log rN.log

The target is 107.01 MHz (9.35 ns). The before figures are those of the merge
f4c344d, which joins the shorter store lookup, stage 1, cap count and stage 11
of aa36eee to the protected RAMs of f66f4ab.

## Cause

At f4c344d 175 and 442 register inputs missed 9.35 ns on seeds 1 and 2. The
worst paths were stage 1 from the three record copies (10.71 ns on seed 1,
with a 1.89 ns route from the bank row register to the read ports of 54
DPR16X4) and the count stage of the scan words (10.71 ns on seed 2, from the
single expected-header register through the 17-bit compare of every way, with
routes of 2.15 and 3.06 ns). The first two peaks of a slot with the candidate
register (10.01 and 10.36 ns), the selection of the kept combination (10.09
and 10.19 ns) and the products (9.97 and 10.00 ns) followed.

The pick of the first two peaks was also the deepest path of the unit for ABC
(5,589 ps). It isolated the first two places with a peak, selected all 24 bits
of both places and only then found the lowest and the next peak in the first
place and their span.

## Fix

- A place holds at most two peaks, never on adjacent slopes, so the peak test
  registers per place whether it has one or two and the slope and span of its
  lower and upper peak. The pick selects from the places with no or exactly
  one peak before them, and the extra-peak count adds 34 bits instead of 68.
  The peak test had about 2 ns of slack.
- Every way compares its word with its own kept copy of the expected header,
  and the dropped words are registered per way and ORed behind the register.
- Stage 0 registers the bank row per place (18 read ports each instead of 54),
  and `t0[11:4] + 1` from one adder beside each copy of t0 instead of adding
  it behind each copy.
- The products take `y = x - 1024 b` instead of x. The weights of `x_ref` add
  up to 2^16 or 2^16 - 1 for every set and those of the slope to 0
  (elaboration checks both), so `1024 b` times the weight sum is registered
  beside the products and added with the rounding half. The options wait as
  13-bit y with the bin (16 x 214 instead of 16 x 272), the sixteen 7-bit
  adders of x are gone and the select in front of each multiplier is 13 bits
  wide. This pays for the copies and the item logic of the peak test.

No stage moved: the candidates, every lane combination and chi2, the segments
and the events come out in the same cycles.

## Results

| Commit | LUT4-equivalents | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|
| first data path, cc9b7ea | not recorded | 115.7 | 110.3 |
| ec363f2 | 37,855 | 87.1 | not run |
| 29e687f | 36,904 | 91.75 | 91.92 |
| 67eea24 | 33,775 | 98.20 | 94.63 |
| f66f4ab | 37,632 | 96.45 | 90.73 |
| merge f4c344d | 37,807 | 93.34 | 93.35 |
| 3e9f807 | 37,580 | 104.99 | 101.03 |

| | f4c344d | 3e9f807 |
|---|---|---|
| LUT4, CCU2C, DPR16X4 | 26,693, 3,946, 1,611 | 26,694, 3,877, 1,566 |
| flip-flops, MULT18X18D | 10,662, 32 | 11,022, 32 |
| ABC depth (`Del`) | 5,589 ps | 4,635 ps |
| logic cells placed (TRELLIS_COMB) | 47,285 | 46,806 |
| register inputs over 9.35 ns, seeds 1 and 2 | 175, 442 | 7, 42 |

Worst arrival per stage from the detailed net timing:

| Stage | f4c344d seed 1 | f4c344d seed 2 | 3e9f807 seed 1 | 3e9f807 seed 2 |
|---|---|---|---|---|
| selection, `win_combo` and `win_set` | 10.09 | 10.19 | 9.52 | 9.90 |
| products | 9.97 | 10.00 | 9.28 | 9.90 |
| association stage 1, records | 10.71 | 9.52 | 8.68 | 9.41 |
| count stage of the scan words | 9.69 | 10.71 | 8.31 | 8.59 |
| first two peaks, candidate register | 10.01 | 10.36 | 8.71 | 8.83 |
| running pair of a slot | 9.87 | 10.31 | 8.48 | 8.98 |
| association stage 11 | 9.58 | 9.72 | 8.48 | 9.15 |
| association stage 6 | 9.01 | 9.47 | 8.95 | 9.30 |
| extra-peak count | 9.69 | 9.01 | 7.45 | 7.37 |

The worst paths of 3e9f807:

    seed 1
    clk-to-q  0.40  0.40 Source g_lane[2].u_lane.out_chi2_TRELLIS_FF_Q_5.Q
    routing   1.31  9.52 Net win_combo_d[8] (110,52) -> (110,35)
    setup     0.00  9.52 Source win_set_TRELLIS_FF_Q_1.M
    2.44 ns logic, 7.09 ns routing
    seed 2
    clk-to-q  0.40  0.40 Source g_lane[2].u_lane.out_chi2_TRELLIS_FF_Q_1.Q
    routing   1.99  9.60 Net win_combo_d_LUT4_Z_10_D[3] (102,66) -> (80,80)
    setup     0.00  9.90 Source win_combo_TRELLIS_FF_Q_1.DI
    2.73 ns logic, 7.17 ns routing

Both run from a lane's chi2 through a compare chain, four LUTs of the win
decision and two of the AND-OR of the combinations, and end with a long route
towards the multipliers. On seed 2 the products behind it reach 9.90 ns, of
which 3.07 ns is the multiplier.

## Tried and not kept

- Without the per-way headers and the per-place bank rows (peak pick and
  products only) the unit synthesised to 37,540 LUT4-equivalents and gave
  100.80 and 100.42 MHz on seeds 1 and 2.
- The peak change with the copies but with x still in the products came to
  38,019 and 39,405 LUT4-equivalents in two syntheses that differ only in the
  stage 0 rows, so a few hundred LUT4-equivalents of the figures above are
  noise of the ABC mapping. The second of them placed at 101.19 and 93.34 MHz,
  limited by the products (10.71 ns) and the selection (10.53 ns).
- The positions of the kept combination were taken from the lanes instead of
  being selected behind the win registers. Every lane carried the four
  positions of its combination in flip-flops from its first stage to its
  chi2, the selection registered the kept lane's positions (`win_y`) with its
  combination, and the multipliers took them without the 4:1 select. Only the
  bin still waited in LUT RAM in `seg_sl` (16 x 6 instead of 16 x 214). The
  unit synthesised to 37,239 LUT4-equivalents (26,665 LUT4, 3,877 CCU2C,
  1,410 DPR16X4) with 12,782 flip-flops, and placed at 102.72 and 94.56 MHz on
  seeds 1 and 2, with 21 and 49 register inputs over 9.35 ns.

  The products came down from 9.28 and 9.90 ns to 8.42 and 8.92 ns, but the
  selection rose from 9.52 and 9.90 ns to 9.73 and 10.57 ns. Each win bit now
  drives the AND-OR of 63 bits instead of 11, and the placer spread the
  decision towards the registers of the positions. On seed 1 the net from the
  last LUT of the decision to the AND-OR of `win_y` alone took 2.61 ns:

      seed 1
      clk-to-q  0.40  0.40 Source g_lane[7].u_lane.out_chi2_TRELLIS_FF_Q_1.Q
      routing   2.61  8.47 Net win_combo_d_LUT4_Z_1_D_LUT4_Z_3_B[2] (110,33) -> (100,65)
      setup     0.00  9.73 Source win_y_TRELLIS_FF_Q_2.DI
      2.73 ns logic, 7.01 ns routing
      seed 2
      clk-to-q  0.40  0.40 Source g_lane[7].u_lane.out_chi2_TRELLIS_FF_Q_2.Q
      routing   1.48  7.02 Net win_d_..._Z[4] (98,33) -> (105,47)
      setup     0.00 10.57 Source win_set_TRELLIS_FF_Q_17.M
      2.74 ns logic, 7.83 ns routing

  | | 3e9f807 | positions from the lanes |
  |---|---|---|
  | LUT4-equivalents | 37,580 | 37,239 |
  | Fmax seed 1, seed 2 (MHz) | 104.99, 101.03 | 102.72, 94.56 |
  | selection, seeds 1 and 2 (ns) | 9.52, 9.90 | 9.73, 10.57 |
  | products, seeds 1 and 2 (ns) | 9.28, 9.90 | 8.42, 8.92 |
  | first two peaks, seeds 1 and 2 (ns) | 8.71, 8.83 | 9.22, 9.24 |

  The lockstep passed seeds 1 to 5 of 200,000 cycles and failed with 156
  differences in 60,000 cycles on a planted `+ 1` in the layer-2 position of
  every lane, and `make lint`, `unit-secded`, `unit-seg` and the five core
  and five top-level cases above passed. The change was not kept. The
  positions only pay off if their selection does not load the win decision,
  for example when a second copy of the decision drives them.

## Verification

- The lockstep of `seg_sl` against a renamed copy of the fbc2fdc sources (the
  logic of f66f4ab) on random planes, hits, configurations and resets compared
  every candidate, lane combination, chi2, segment and event in every cycle.
  Seeds 1 to 5 of 200,000 cycles found no difference. With `t0[11:4] + 2` in
  place of `+ 1` in stage 0 it failed with 3,930 differences in 60,000 cycles,
  the first in cycle 68.
- `make lint`, `unit-secded` and `unit-seg` pass, and both fail on their
  planted faults. The core cases `single_muon`, `muons_noise`, `full_lanes`,
  `review_four_peaks_one_group` and `track_five_hits` pass, and so do the
  top-level cases `single_muon`, `muons_noise`, `track_five_hits`,
  `five_muons` and `enable_muon_sl0`.

## Not run or not met

- 107.01 MHz is not met: 104.99 MHz on seed 1 and 101.03 MHz on seed 2. The
  limit is the selection of the kept combination and, on seed 2, the products
  behind it. Both are about 2.5 ns of logic and 7 ns of routing between the
  lanes and the multipliers, and a faster unit needs the selection shallower
  or the winner's positions closer to the multipliers.
- Seeds other than 1 and 2, hold, place and route of the full design,
  `make ci`, `make long`, `make faults` and the netlist smoke test were not
  run. `seg_peak` and `seg_assoc` were not synthesised alone.
- The lockstep harness is not committed.
