# Revision 3 of the vote path at 714860c: efficiency met, vote generator slower and larger

The four-builder vote path kept 73.3 to 73.6 % of four-hit tracks, and the
capacity study (`runs/vote-path-capacity.md`) showed that four word ports
cannot reach 95 % with any scheduler. Revision 3 gives the histogram's ways
one word port per pair (eight), issues a word straight into its way before
the word's own scan read, and replaces the four builders with a table of 16
own and 16 widening places from which every free way takes the most urgent
offered word. The model keeps 95.62, 95.42 and 95.47 % on seeds 1 to 3, and the
RTL equals the model word for word in the unit testbench, scan word for scan
word in the core testbench and frame for frame at the pins in every CI case.

The vote generator as first built is far from closing: the pick's prefix ORs
and the builder's drift compares were synthesised into chains of 24 to 48
cells, so out of context it reaches 38 to 39 MHz against 107, and it takes
37,410 LUT4-equivalents per superlayer (17,709 of them the table and pick).
Removing the histogram's 64 vote queues saved 8,646 per superlayer and lifted
the plane's Fmax, but the design as a whole grew by 23,252.

| Figure | ec363f2 (four builders, queued ways) | 714860c |
|---|---|---|
| model efficiency, seeds 1 to 3 | 73.29, 73.36, 73.59 % | 95.62, 95.42, 95.47 % |
| skipped vote words per 120,000 crossings, both superlayers | 189,938 (seed 1) | 10,494 (seed 1) |
| vote generator alone, LUT4-equivalents per superlayer | 17,138 | 37,410 |
| vote generator alone, Fmax on seeds 1, 2, 3 | 71.2, 62.1 MHz (seeds 1, 2) | 38.3, 38.4, 39.4 MHz |
| histogram plane alone, LUT4-equivalents | 20,803 | 12,157 |
| histogram plane alone, Fmax on seeds 1, 2 | 112.2, 104.1 MHz (rerun at 1cb6c63; 113.4, 116.2 recorded earlier) | 117.0, 113.6 MHz |
| whole design, LUT4-equivalents (unit synthesis in CI) | 182,118 | 205,370 |
| packing, logic cells and flip-flops | 219,198 (262 %), 75,612 | 238,394 (285 %), 78,954 |
| `.ci/run` on a clean clone | 9 min 53 s | 18 min 10 s |

The unit figures come from `flow/synth.sh` and `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --placer static --seed N --pre-pack
flow/ooc_clocks.py` on each unit alone (vote generator at c0cb744, histogram
at e37c0d6, the same RTL as 714860c). The vote generator's worst paths:

```
seed 1  38.26 MHz  pick winner register -> place read, drift compares, mask, non-zero test -> vote_valid (45 cells)
seed 2  38.36 MHz  the same path on another port (48 cells)
seed 3  39.38 MHz  place's registered candidate -> offer, per-port pick, winner index -> sel_place (24 levels)
```

From `.ci/run` on a clean clone of 714860c:

```
61 passed, 0 failed
tmr: 300 registers, 7647 flip-flops in copies, 0 errors
Info:           TRELLIS_FF:   78954/  83640    94%
Info:         TRELLIS_COMB:  238394/  83640   285%
mutants: 0 survived, 0 could not be applied
real    18m9.619s
```

Lint of the whole design took 320 s of that run, most of it Verilator's
conversion of the new pick; the lint and the planted fault caught by lint
each pay it.

## Not run or not met

- The vote generator misses 107 MHz by a factor of 2.8 and the first
  version's 100.0, 93.5 and 98.6 MHz, and it is 2.2 times its revision-2
  size. The next steps are the pick as explicit trees of ORs kept through
  synthesis with the winner index taken from each class's first word, and
  drift thresholds stored with each place so that the builder's path to the
  non-zero test is short. A variant that waits one cycle before a place
  offers its next group kept only 94.52 to 94.58 %.
- `make long`, upset injection, the netlist smoke test, coverage and the
  four-state run were not rerun on this revision.
- The path from the vote generator's output register through the bank's
  issue check into the way's block RAM is not timed out of context; only a
  full place and route times it.
