# Hit table and pick, 71ac0dd to 85336f5

`vote_select` was synthesised alone with `flow/synth.sh vote_select OUT` and
`vote_gen` with `flow/synth.sh vote_gen OUT -GSL=0`. Both were placed alone
with the command of `flow/ooc.sh`, which constrains `clk` at 107 MHz
(9.35 ns):

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/TOP.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --report rN.json --log rN.log

## Cause

At 71ac0dd every place held 18 pending flags and searched them twice per
cycle for its first and second group, through a 7-bit margin that was
recomputed for a new job in each of the 32 places. Each port then took the
lowest of 64 urgent and 64 normal words with prefix ORs, which synthesis
turned into long chains. The builders indexed a 32-way bus of offered groups
with the registered winner. Alone, the worst path ran from a place's
registered candidate through the pick into `sel_place`:

    Info: 3.90 ns logic, 18.15 ns routing                    (seed 1, 22.05 ns)

## Fix

- A place keeps A, B and a tail mask of the groups after B. Only the offered
  group can lose a word or pass its read while offered, so the later groups
  need no word flags and the next pick moves the list up by zero, one or two
  groups. The drops are the head group's words that pass their read.
- Closing and urgency come from one signed reach per word,
  `floor((e - d) / 4) + 1`, compared with the group number.
- A new job is prepared once per kind and copied into the place that takes
  it.
- Each port ranks 64 entries, one per place and urgency, in a kept tree of
  groups of four. The two words of a group always go to different ports, so a
  place has at most one entry per port.
- `sel_group` is the slot group of each port's winner, registered with
  `sel_place` and `sel_high`. The builder takes it directly.

A lockstep of the new select against the one of 71ac0dd, on random jobs,
margins from -100 to 40 (so the saturation at -64 is reached), load levels
from 5 to 100 % and random resets (3 runs of 200,000 cycles, not committed),
compared `job_done`, `job_place`, `job_room`, `sel_valid`, `sel_place`,
`sel_high`, `skipped` and the group of every valid pick in every cycle and
found no difference. It failed on a planted change that keeps a won high word
on offer, and on a planted change of the expected group.

The unit suites `unit-vote` and `unit-vote-burst` pass, and the core
testbench passes its self-test and `single_muon`, `review_noise_pair`,
`muons_noise`, `full_lanes` and `idle`. The top-level cases `single_muon`,
`muons_noise`, `track_five_hits` and `enable_noise_muon` pass.

## Results

| | 71ac0dd | 85336f5 |
|---|---|---|
| `vote_select` alone, seed 1 | 45.35 MHz, 22.05 ns | 62.12 MHz, 16.10 ns |
| `vote_select` alone, seeds 2 and 3 | not run | 62.89 and 63.70 MHz |
| `vote_select` LUT4, CCU2C | 16,727, 491 | 16,422, 871 |
| `vote_select` LUT4-equivalents | 17,709 | 18,164 |
| `vote_select` flip-flops | 3,049 | 3,145 |
| `vote_gen` LUT4, CCU2C, DPR16X4 | see note | 27,318, 3,204, 1,312 |
| `vote_gen` LUT4-equivalents | 37,410 | 36,350 |

The `vote_gen` figures of 71ac0dd were not rerun. They are the ones recorded
for 71ac0dd with the same flow, which gives only the LUT4-equivalents.

`vote_gen` placed alone at 85336f5:

| seed | 71ac0dd | 85336f5 | worst path at 85336f5 |
|---|---|---|---|
| 1 | 38.3 MHz | 39.37 MHz, 25.40 ns | `sel_place` to builder 7 `vote_valid`, 45 cells |
| 2 | 38.4 MHz | 37.87 MHz, 26.41 ns | `sel_place` to builder 2 `vote_valid`, 47 cells |
| 3 | 39.4 MHz | 38.99 MHz, 25.65 ns | `sel_place` to builder 1 `vote_valid`, 47 cells |

    Info: 9.40 ns logic, 16.00 ns routing                    (seed 1)
    Info: 9.34 ns logic, 17.07 ns routing                    (seed 2)
    Info: 9.45 ns logic, 16.20 ns routing                    (seed 3)

Every seed still fails on the builder's path from the registered pick
through the place copy, the drift compares and the mask. It no longer
contains the 32-way select of the group.

Alone at 85336f5 the worst paths are the pick loop and the encoded winner:

    Info: 3.37 ns logic, 12.73 ns routing      (seed 1, offer to next drop flag, 17 cells)
    Info: 3.16 ns logic, 12.74 ns routing      (seed 2, won word to sel_place, 14 cells)
    Info: 3.44 ns logic, 12.26 ns routing      (seed 3, offer to next offer, 17 cells)

`make lint` passes and takes 183 s, of which Verilator's conversion is 148 s.

## Not done

The worst path of the select inside `vote_gen` was not found, because nextpnr
reports only the builder's path there and the runs had no detailed timing
report. The select is not at 107 MHz alone. Its worst path is the loop from a
place's registered offer through the port's tree, the won word and the next
offer. Routing is 79 % of it, and synthesis still derived some tree nodes
from other kept nodes, so the tree is deeper than the four levels written.
The size did not fall. One place synthesised on its own maps to about 500
LUT4, most of it
in the preparation of A and B and in the offers, which synthesis merges into
wide cones.
