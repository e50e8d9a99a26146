# Jumps of the crossing counter and the lead bound of a vote word

Commits 8aa0ce3 (flush of the vote generator at a jump of the count) and
49709ea (lead bound of 45 cycles in the histogram), parent 5a494ef.

## Cause

Every table place of the vote generator stepped its margin by one per cycle
from the value it got at job entry, and the offers of the next pick took the
free half of the issue cycle from the current count plus one. A load or
reload of `bx` (CONTROL bit 6, a reload with another BX_LOAD latency, a phase
slip, the load after power-up or a clock return) moves the histogram's slot
`(C - 60) mod 256` by two cycles or more in one step. The histogram decodes
that slot from the same `bx` and `ph`, registered twice (the schedule
register and the bank's copy), so a bank sees in cycle n + 2 the count of
cycle n, which is exactly the count under which the pick of cycle n decided
its words. The picks before the step are therefore consistent with the banks,
and the first pick that is not is the one in the cycle of the step. From
there on every place's margin and every prepared offer belong to the old
count, so words went after their read or into a scan cycle of their way.

Before, on 5a494ef, the top-level case `jump_reload` (reload from latency 4
to 5 with traffic flowing, then back) stops at the first reload:

```
[603025000] %Error: hist_bank.sv:106: Assertion failed in tb_top.tb_top.u_dut.g_sl[0].u_hist.g_bank[2].u_bank: bank 2: word for way 10 addr 23 turn 1 handed over 255 slots before its scan read, not 1 to 127
%Error: rtl/hist/hist_bank.sv:106: Verilog $stop
```

Of five noise seeds of the case, one stops (seed 93, committed) and four pass
on 5a494ef, because a word must be picked in exactly the cycle of the step.
The unit harness `tb/unit/vote/jump.sh`, which steps the count in mid traffic
of three vote cases, stops in 9 of its 12 runs on 5a494ef, within 10 cycles
of the step:

```
FAIL forward_1: [6085] %Error: hist_bank.sv:104: ... bank 7: word for way 7 handed over in a scan cycle of its way
FAIL back_100: [5085] %Error: hist_bank.sv:106: ... bank 0: word for way 8 addr 4 turn 1 handed over 207 slots before its
FAIL burst_forward: [1285] %Error: hist_bank.sv:106: ... bank 3: word for way 3 addr 3 turn 0 handed over 249 slots before its
PASS back_1: hits 977, words 4818, refused 0, lead 1 to 35, drop pulses 43, jumps 1
```

## Fix

`vote_gen` registers `C` and raises `flush` in the cycle after a count that
did not step by one. `flush` drops the read, pair (`vote_pair`, `w_valid`)
and own stages, the fetch buffer (`remain_any`) and both widening stages,
clears the valid bits of A and B, the tail mask, the drop flags and `occ`
of every place in `vote_select`, and gates `sel_valid` into the builders
(the pick of the step cycle) and at the pick register (the picks of the
flush cycle and the cycle after, whose offers were prepared before the
clear). A job written in the flush cycle is discarded,
because the flush takes priority over the write. Hits still queued in the
lane FIFOs are released under the new count. Flushed words are not counted in
`evt[4]`, which is written once under "Rules fixed here" in
`doc/spec/vote.rst`.

The flush is a register, so it reaches the place registers at the start of
the cycle. It adds one input to the final gate of each cleared bit, and
nothing to the pick tree or to the job preparation. As first committed
(8aa0ce3) it also cleared the urgent and normal offer bits of A and B, which
end the pick loop. Placed, that made the pick loop the worst path on seeds 1
and 2, so b1519ff leaves those bits alone and withholds one more pick.

The lead bound follows from `t0g <= T <= S`, a release no earlier than
`E(S) = 2 (S + 6)`, the first own word six cycles after the release and the
read at `R = 2 t0g + 60 + pg[2:1]`, so `R - c <= 2 S + 63 - (2 S + 18) = 45`.
`hist_bank` now refuses, counts in `evt[0]` and asserts on every word whose
read is not 1 to 45 (`VOTE_LEAD` in `dtt_pkg`) slots ahead, one compare of the
8-bit difference. `tablepath.land` checks the same bound on the model's words.

## Lead measured

| Source | Words | Largest lead R - c |
|---|---|---|
| unit cases of `tb/unit/vote` (16 cases, RTL words) | 14,281 | 35 (`random`, `lane_order_a`, `lane_order_b`), `background` 33 |
| `burst` (RTL) | 270 | 27 |
| `jump.sh`, 12 runs with steps of 1 cycle to 300 crossings, both ways | 266 to 5,052 per run | 35, also after `back_100` |
| model, design background, 20,000 crossings, seeds 1 and 2, both superlayers | 194,206 and 190,649 | 36 |
| model, full-lane burst and queued burst | 548 and 213 | 27 and 18 |

No word comes within 9 cycles of the bound. Equality needs an own word of
crossing `t0g = T = S` issued at the earliest, while a new hit's own job
always starts with the lower crossings of its pairs.

## Runs

| Check | Before (5a494ef) | After |
|---|---|---|
| `jump_reload` (top) | stops on the assertion | pass |
| `tb/unit/vote/jump.sh` | 9 of 12 stop | 12 of 12 pass, refused 0 |
| unit-vote (16 cases, lane orders, planted difference) | pass | pass, same words and counts |
| unit-vote-burst | pass | pass, same words and counts |
| unit-hist (13) | pass | pass, `refuse` with 259 words against the rule (50 of them 46 to 53 ahead) |
| `tb/unit/hist/negative.sh` | 3 plants caught | 4 plants caught; the old bound misses 50 refusals in `refuse` |
| `make model`, `hist_bank.m` | 67,774 states, 103,436 rules | 38,009 states, 64,623 rules |
| `formal/murphi/negative.sh` | 4 caught | 4 caught |
| model pytest | | 54 passed, 2 expected failures |
| `make lint` | | clean |

## Cost

| Unit, synthesised alone | LUT4 | CCU2C | DPR16X4 | LUT4-eq | FF |
|---|---|---|---|---|---|
| `vote_gen`, 5a494ef | 28,653 | 1,602 | 1,200 | 34,257 | 8,324 |
| `vote_gen`, 8aa0ce3 | 29,039 | 1,609 | 1,200 | 34,657 | 8,362 |
| `vote_gen`, b1519ff | 29,137 | 1,609 | 1,200 | 34,755 | 8,363 |
| `hist_plane`, 5a494ef | 12,041 | 58 | 0 | 12,157 | 6,044 |
| `hist_plane`, 49709ea | 9,175 | 90 | 0 | 9,355 | 6,044 |

`hist_plane` keeps its logic apart from the compare, yet the new compare
moves ABC's mapping: with the old compare (`!ahead[7]`) on the same tree the
plane synthesises to exactly the figures of 5a494ef (12,041 LUT4, 975
L6MUX21, 3,330 PFUMX), with the new one to 9,175 LUT4, no L6MUX21 and 1,774
PFUMX. Placed on seed 1 the plane packs 12,211 LUT sites before and 9,441
after, so the 2,802 LUT4-equivalents are a real result of the mapping and not
of the function, which the unit testbench finds unchanged on the RTL. The
netlist itself was not simulated.

`vote_gen` grows by 498 LUT4-equivalents (1.5 %) and 39 flip-flops: the
13-bit count register, the compare, the gate on each cleared bit and the
gates of the three withheld picks. Placed out of context with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static --seed N --pre-pack flow/ooc_clocks.py`:

| `vote_gen` | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 5a494ef | 54.57 MHz | 54.85 MHz (a849741, same netlist size) | seed 1: widening fix stage `fx` into a place register, 18.33 ns (4.49 logic, 13.83 routing) |
| 8aa0ce3, offer bits cleared | 53.60 MHz | 52.72 MHz | pick loop into a place register, 18.65 and 18.97 ns (3.49 and 3.59 logic) |
| b1519ff, offer bits kept | 54.67 MHz | 53.36 MHz | pick loop into a place register, 18.29 and 18.74 ns (3.43 logic) |

```
5a494ef  seed 1: ERROR: Max frequency for clock 'clk': 54.57 MHz (FAIL at 107.01 MHz)
8aa0ce3  seed 1: ERROR: Max frequency for clock 'clk': 53.60 MHz (FAIL at 107.01 MHz)
b1519ff  seed 1: ERROR: Max frequency for clock 'clk': 54.67 MHz (FAIL at 107.01 MHz)
b1519ff  seed 2: ERROR: Max frequency for clock 'clk': 53.36 MHz (FAIL at 107.01 MHz)
```

With the offer bits kept, seed 1 is back at the figure of 5a494ef and seed 2
is 1.5 MHz below a849741, inside the spread of 53.30 to 54.85 MHz that seeds
1 to 3 gave there. The worst path is now the pick loop on both seeds, 75 to
82 % routing, where before it was the new job's write. Seed 2 was not placed
at 5a494ef itself.

## Not run or not checked

- The official case `reload_traffic` is written elsewhere and was not run
  here. `jump_reload` fails before the fix on one of five noise seeds only.
- Top-level cases run on 49709ea: `jump_reload`, `single_muon`,
  `muons_noise`, `track_five_hits`, `enable_noise_muon`,
  `probe_reference_reload`, `reset_proc` and `clock_loss`, all pass. On
  b1519ff only `jump_reload`, `probe_reference_reload` and `clock_loss` were
  run again, with unit-vote, unit-vote-burst, `jump.sh` and lint. The other
  top-level cases, `make ci`, `make long`, `make faults` and the netlist smoke
  test were not run.
- The core suites did not build on 5a494ef, because `tb/core/run.sh` did not
  list `rtl/common/ram_lut.sv`. With that line (19b641b) the self-test and the
  13 core cases pass on 19b641b. They were not run on 8aa0ce3 alone or on
  b1519ff.
- There is no model of the words after a step, so `jump.sh` checks only the
  issue rule and the refusals, not the words themselves.
- A step of about half the count range (2,042 to 2,048 crossings back) with
  hits queued would make a queued hit look overdue by about 2,000
  crossings. Its words would then be taken as early and refused. Power-up and
  a clock return reset the lane FIFOs and realign the lanes before the load,
  and a reload through BX_LOAD moves the count by a few crossings, so this was
  not built or tested.
- After a backward step a queued hit waits at its lane head for the new count,
  and the hits behind it release late: `back_100` drops 790 words at their
  read against 149 without the step.
- The README status still counts 38 top-level cases from the CI run of
  2245de3. `jump_reload` makes 39.
- `hist_plane` placed on seed 1 reaches 119.66 MHz at 5a494ef and 114.63 MHz
  at 49709ea, both above 107 MHz, on the path from the EBR output through the
  syndrome into D (8.72 ns after). Seed 2 was not placed, and the netlist of
  the smaller plane was not simulated (`make smoke`).
