# Vote generator with every table job prepared a cycle ahead, on the flush and the voted RAM copies

Commits e3e7730 (merge of the job preparation with main at fbc2fdc),
1b3f79d and f88e0b8 (drop count of a job written in the cycle of a step).

## Cause

At a849741 every seed of the vote generator ended in the write of a new job
into the hit table: the margin from the cycle count and the job's base, the
words past their read, the first two groups and their offers were all
computed in the cycle of the write. With the voted RAM copies of 2f4e8e1 the
worst path still ran from a place's drop flags through the job write and the
own stage's load into the read stage (42.61, 42.62 and 45.64 MHz with
router2). The preparation of each job one cycle ahead of its write
(`prepare_job`, `vote_prep_t`, the `fetch_age` output of `vote_pair` and the
room of each kind from kept ORs over groups of four places) was built on
5a494ef, with plain RAMs and without the flush at a jump of the count.

## Fix

The merge keeps both. The own, read and fix stages load and hold as in the
preparation, and the flush empties them as before, so a job prepared in the
flush cycle is never written. A job prepared in the cycle before, from a
stage that the flush empties, can only be written in the flush cycle, where
the flush empties its place and its drops are not counted. The picks of the
step cycle, the flush cycle and the cycle after are still withheld.

A lockstep against main's unit found one difference. A job written in the
cycle of the step was prepared a cycle earlier under the old count, so the
words that it drops at the write, and `evt[4]` with them, differed from those
that main's write finds under the new count. Without a fix the skip count
differed within 1,500 cycles:

```
MISMATCH cycle 1438: pop 40/40 vv 00/00 av 1/1 evt 31/31 rd 0 ah 0 ae 0 job 00/00 skipped 0/16 flush 0
```

1b3f79d counts those drops again in the flush cycle from the count of the
write. As first built it took the margin, the flags and the count in the
flush cycle, and placed with router2 on seed 1 that became the unit's worst
path (25.59 ns, 39.07 MHz, 37 cells, from the registered count through two
carry chains and the adders into `skipped`). f88e0b8 registers the 36 flags
of the words past their read in the cycle of the write and only counts them
in the flush cycle. The recount feeds neither the places nor the pick, and
it no longer appears among the worst paths.

## Lockstep

The renamed vote sources of fbc2fdc run beside the merged unit on random
lanes, clusters of prompt and drifted tracks, table writes, read backs,
double and single error injections, resets, and jumps of the count (slips of
one and two cycles, up to 300 crossings either way, some in consecutive
cycles). Every port is compared in every cycle, and so are the table writes,
`occ`, the skip count, the picks that are issued and the state of every
occupied place outside the flush cycle. The harness is kept outside the
repository.

| Run (300,000 cycles each) | Jumps | Writes in a step cycle | Writes in a flush cycle | Resets | Differences |
|---|---|---|---|---|---|
| seed 1, jump every 3,000 cycles on average | 98 | 63 | 57 | 4 | 0 |
| seed 2, clusters of drifted tracks, every 800 | 372 | 291 | 279 | 6 | 0 |
| seed 3, dense clusters, every 300 | 1,110 | 771 | 705 | 7 | 0 |
| seed 4, three-layer clusters, every 100 | 3,723 | 1,558 | 1,313 | 7 | 0 |
| seed 5, wide drifted clusters, every 1,500 | 210 | 72 | 71 | 3 | 0 |

A copy of f88e0b8 that issues the pick after the flush cycle (`flush_last`
removed from `sel_valid`) fails on seed 1 with 13 cycles of words at the
ports:

```
MISMATCH cycle 3892: pop 10/10 vv f9/00 av 1/1 evt 31/31 rd 0 ah 0 ae 0 job 01/01 skipped 0/0 flush 0
cycles 200000 ... errors 26 port errors 13
```

## Results

`flow/synth.sh vote_gen OUT -GSL=0` at f88e0b8, then out of context on
seeds 1 to 3 side by side, `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --json OUT/vote_gen.json --placer static --seed N
--pre-pack flow/ooc_clocks.py --detailed-timing-report`, once with
`--router router2 --threads 1` and once with the default router, stopped
after 60 minutes of routing.

| vote_gen, superlayer 0 | 2f4e8e1 | f88e0b8 |
|---|---|---|
| LUT4 | 32,624 | 33,070 |
| CCU2C | 1,602 | 1,682 |
| TRELLIS_DPR16X4 | 3,600 | 3,600 |
| LUT4-equivalents | 43,028 | 43,634 |
| Flip-flops | 8,324 | 8,773 |
| TRELLIS_COMB after packing | 59,240 | 59,894 (71 % of the device) |

Main's unit at 13ed7c3 takes 43,438 (half of `make synth`'s vote
generators), and 1b3f79d took 43,443, so the preparation costs about as much
as it saves and the recount in two halves adds about 190.

| Unit | LUT4-eq. | Placed estimate, seeds 1, 2, 3 | Default router | router2 |
|---|---|---|---|---|
| first data path, cc9b7ea | 20,906 | | 100.0, 93.5, 98.6 | |
| revision 2, four builders, ec363f2 | 17,138 | | 71.2, 62.1 | |
| a849741 | 34,257 | | 54.57, 54.85, 53.30 | 46.08, 46.46, 46.83 (5a494ef) |
| preparation on plain RAMs, on 5a494ef | 34,226 | 42.73, 44.60, 44.70 | 54.54, 57.95, 59.30 | |
| 2f4e8e1, voted copies | 43,028 | 40.24, 38.27, 37.70 | not finished | 42.61, 42.62, 45.64 |
| f88e0b8 | 43,634 | 38.04, 40.16, 39.61 | stopped, stopped, 51.44 | 44.10, 48.38, 45.59 |

All figures in MHz against 107. With the default router seed 3 finished
after 1,718 s of routing. Seeds 1 and 2 were stopped after 60 minutes of
routing with 20,423 of 274,377 and 196,251 of 274,409 arcs unrouted at their
last progress lines (3,607 and 3,366 s). Router2 took 282, 408 and 393 s.

## Worst paths

Every seed now ends in the pick loop, and none runs through the job write,
the recount or a RAM vote. The path starts at a place's registered offer,
runs through one port's 64-entry priority tree (`entry`, `quad_any`,
`hex_first`, `hex_any`, `win`) and ends either in the winning place's next
offers (the won word masked out of A) or in the port's pick register:

```
router2 seed 1  44.10 MHz  22.68 ns, 3.04 ns logic, 19.64 ns routing (87 %), 16 cells
                place offer > g_pick[5] entry > quad_any > hex_any > win > g_place[4].won > next offer of place 4
router2 seed 2  48.38 MHz  20.67 ns, 3.29 ns logic, 17.38 ns routing (84 %), 17 cells
                place offer > g_pick[4] entry > quad_any > hex_first > hex_any > win > g_place[1].won > next offer
router1 seed 3  51.44 MHz  19.44 ns, 3.29 ns logic, 16.15 ns routing (83 %), 17 cells
                place offer > g_pick[4] entry > quad_any > hex_first > hex_any > win > high > port 4 sel_high
router2 seed 3  45.59 MHz  21.93 ns, 3.29 ns logic, 18.65 ns routing (85 %), 17 cells
                the same path as the default router on seed 3
```

The logic of the loop is about 3.3 ns. The rest is routing, with single
nets of 2 to 3.4 ns, because the 32 places and the eight trees are spread
over 71 % of the device's LUT places. `vote_select` placed alone reached
62 to 64 MHz at a849741.

To pass 107 MHz (9.35 ns) the loop must lose more than half of its routing
as well as some levels. Masking the won word at the next offer rather than
in the next offer register would take the last two or three cells out of the
loop, but not the tree. The tree's wires shrink only with a smaller unit or
a smaller table (12 + 12 places keep 95.31 % on seed 2,
`runs/vote-path-capacity.md`), or with the pick split over two cycles, which
delays a place's next offer and needs the model's efficiency measured again
(a place that waits a cycle keeps about 94.5 %). None of these was built.

## Checks at f88e0b8

- `make lint` passes.
- `unit-vote` (16 cases, lane orders, planted difference caught),
  `unit-vote-burst`, `unit-vote-jump` (12 of 12) and `unit-ram` (6 of 6) pass.
- Core: `selftest` (5 planted differences caught), `single_muon`,
  `review_noise_pair`, `muons_noise` and `full_lanes` pass.
- Top level: `single_muon`, `muons_noise`, `track_five_hits`,
  `enable_noise_muon`, `reload_traffic`, `jump_reload` and `five_muons`
  pass, and so do `probe_reference_reload` and `clock_loss`.
- The RAM copy check on the vote_gen netlist passes:

```
tmr: 1 registers, 24 flip-flops in copies, ram: 128 voted RAMs, 3600 TRELLIS_DPR16X4 in copies, 0 errors
```

## Not run or not met

- The unit misses 107 MHz by a factor of 2.1 to 2.4.
- The default router did not finish on seeds 1 and 2 within 60 minutes of
  routing, so those two seeds have no routed figure of their own.
- `make synth` of the whole design, `make check-tmr` and `make pack`, the
  other suites, `make faults`, `make four-state` and the netlist smoke test
  were not run.
- The lockstep covers the unit's ports against main's unit, not the model.
  There is still no model of the words after a step.
