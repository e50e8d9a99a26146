# Revision-2 data path, 8cb0a1e to c4b6d2c

No primitive reached the pins before these commits. The segment finder sent
the segments of a slot group 48 cycles after its scan start and raised
`group_done` at 56, while the correlator took them only up to 16 cycles after
it (review row D23). Votes reached the histogram after the scan of their
group even for one clean muon, because the vote generator handed a hit's
first word over 12 cycles after the pop through two ports of one word per
cycle (D22). The plan's revision 2 answers both: slot groups of two
crossings, hits released at a fixed cycle after their start, a vote path
sized for the mean rate whose words past their group's cutoff are skipped and
counted, and a back end in which every candidate's result leaves at a fixed
cycle.

Each unit was rebuilt to fixed interface cycles (release at `E(S)`, first
word at `E + 5`, cutoff at `s - 3`, scan from `s = 2 t0g + 60`, result of
candidate idx at `s + 29 + idx`, frame to the framer by `2 (t0 + 48) - 3`),
each checked in its unit testbench against a Python twin or the model's own
functions. The model reproduces the vote path and the ways cycle by cycle.
The first top-level runs found two disagreements, both in the model: the
association store keeps three places per cell, and a candidate sees only the
hits released before it reads the store (the full-lane burst releases hits
up to 138 cycles late). 6068f66 then reworked the vote generator for timing.

## Results

| Check | 08624a0 | 8cb0a1e | c4b6d2c |
|---|---|---|---|
| top-level cases that carry a primitive | 0 of 10 pass | all pass | all pass |
| top-level cases in all (CI) | 23 pass | 37 pass | 37 pass |
| core testbench cases | 0 of 9 pass | 13 of 13 and the self-test | 13 of 13 and the self-test |
| `make long`, full-lane burst | no primitive arrives | frames and counters equal to the model | frames and counters equal to the model |
| `make long`, design background, 20,000 crossings | 29,468 late votes, no primitive | equal to the model for 15,273 crossings | equal to the model for 15,273 crossings, then one extra three-hit segment (crossing 0xca9) |
| model efficiency, four-hit tracks, seeds 1 to 3 (120,000 crossings each) | 95.79 % (seed 1, previous schedule) | 75.83, 75.64, 76.71 % | 73.29, 73.36, 73.59 % |
| release-order bound of the same runs | | 95.35, 94.99, 95.28 % | 95.35, 94.99, 95.28 % |
| LUT4-equivalents, whole design | 168,981 (4cef4a4) | 178,100 | 179,384 |
| vote generator alone, seeds 1 and 2 | 100.0, 93.5 MHz | 46.5, 45.9 MHz | 71.2, 62.1 MHz |

`.ci/run` on a clean clone of c4b6d2c passed in 7 minutes 50 seconds: 60
suites passed, 3 known misses, 4 of 4 active planted faults caught. Its
summary lines:

```
60 passed, 0 failed
tmr: 300 registers, 7647 flip-flops in copies, 0 errors
Info:           TRELLIS_FF:   74072/  83640    88%
Info:         TRELLIS_COMB:  216532/  83640   258%
mutants: 0 survived, 0 could not be applied
```

## Units alone

Synthesis from the CI run of c4b6d2c; out-of-context place and route at
107 MHz from each unit's own runs at the same RTL (the vote generator at
6068f66, the others at 8cb0a1e).

| Unit | Instances | LUT4-equivalents | Budget | Flip-flops | EBR | Multipliers | Fmax, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|
| link receiver | 16 | 16,458 | 10,500 | 11,662 | 16 | 0 | link clock 158.7 MHz on seed 1 against 160 |
| vote generator | 2 | 34,276 | 10,000 | 11,998 | 16 | 0 | 71.2, 62.1 MHz |
| histogram plane | 2 | 41,606 | 18,000 | 13,386 | 64 | 0 | 113.4, 116.2 MHz |
| segment finder | 2 | 72,976 | 17,000 | 25,594 | 0 | 64 | 85.6, 83.7 MHz |
| correlator | 1 | 6,281 | 3,500 with the framer | 6,914 | 0 | 4 | 119.9, 113.9 MHz |
| output framer | 1 | 501 | | 291 | 0 | 0 | 183.5, 171.8 MHz |
| spy buffers | 1 | 1,958 | 2,000 | 248 | 24 | 0 | |
| control | 1 | 5,328 | 5,500 | 3,979 | 2 | 0 | 115.9, 110.0 MHz |
| total | | 179,384 | 66,500 | 74,072 | 122 | 68 | |

The vote generator keeps its first own word at 5 cycles and its first
widening word at 7 cycles after the release, which puts the store read, the
union over 32 places and the rotation in one cycle. The segment finder's
worst path is the sum over the row groups in association stage 9 (11.7 and
12.0 ns against 9.35). The histogram's is the EBR output to the syndrome.

## Efficiency

The vote generator skips about 14 % of its word steps at the design
background, mostly while its four builders are busy with earlier jobs and
for widenings, whose first word leaves 7 cycles after the release while the
oldest group of a pair can close 5 cycles after it. The timing rework of
6068f66 made a hit with partners wait for an empty fetch buffer, which cost
another 2.7 points. Even the release-order bound (one hit per cycle, every
word 5 cycles after the release, no limit on word building) keeps only about
95.2 %, so the interface leaves almost no margin.

## The extra segment of the long background run (ec363f2)

At c4b6d2c the background frames left the model at crossing 0xcd9. The core
testbench on the same run found the vote words, scan words and association
hits equal to the model, and the first difference in the segments of
crossing 0xca9. A place of the association store still held a hit 8,192
crossings old, which its 12-bit stamp compare took for a hit at t0 + 4. Each
place now keeps bit 11 of its stamp and is emptied when bx[11] takes that
value again. The new unit group `wrap` fails on the old store.

| Run at ec363f2 | Result |
|---|---|
| `make long`, background frames | pass, 20,064 crossings, 1,012 frames with primitives |
| `make long`, background counters, burst frames and counters | pass |
| core testbench on the background | every vote word, scan word, segment and frame equal to the model |
| `seg_sl` alone, seed 1 | 37,855 LUT4-equivalents (36,488 before), 87.1 MHz |
| `.ci/run` on a clean clone | passed in 9 minutes 53 seconds, 60 suites and 3 known misses; 182,118 LUT4-equivalents; packing 219,198 logic cells (262 %), 75,612 flip-flops (90 %) |

The four-state run (`make four-state`, Icarus on the elaborated netlist) at
6b942b4:

```
all 16 lanes locked: 0 ps, output enabled: 0 ps (0 for never)
lane_o        last X/Z 0 ps, known since 1000 ps
PASS fourstate: no X or Z on any checked output over crossings 1655 to 2655
```

## Not run or not met

- Place and route at full size: the design is 2.6 times the device.
- Upset injection and the netlist smoke test were not rerun on this data
  path.
- The model's efficiency misses 95 % with this vote path. The release-order
  bound, a vote path without a limit on word building, keeps 95.35, 94.99 and
  95.28 %, so the interface leaves almost no margin.
