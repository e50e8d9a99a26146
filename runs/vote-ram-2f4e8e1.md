# Vote generator distributed RAM in three voted copies, 5a494ef to 2f4e8e1

## Cause

The vote generator kept its hit store (the 16 banks of `vote_pair`, with
`u_ctrl`, `u_data`, `u_ring` and `u_open`) and the place copies of its eight
builders (`u_places`, two banks each) in plain distributed RAM. One flipped
cell changes the words. With the upset hook of `ram_lut` (build with
`-DDTT_FAULT`, `tb/unit/vote/tb_vote_gen.sv`, case `muon_last_slot`, a
four-hit muon) the 5a494ef unit fails the model check for an upset in each
of the five memories:

```
rc=1 UPSET g_build[1].u_build.g_bank[0].u_places bit 147 of word 0 written at 1245 ps FAIL words differ from the model at word 2 of 32
rc=1 UPSET u_pair.g_bank[0].g_slot[0].u_ring bit 20 of word 5 written at 1185 ps FAIL words differ from the model at word 10 of 30
rc=1 UPSET u_pair.g_bank[0].g_slot[0].u_data bit 12 of word 5 written at 1185 ps FAIL words differ from the model at word 3 of 30
rc=1 UPSET u_pair.g_bank[0].g_slot[0].u_open bit 4 of word 5 written at 1185 ps FAIL words differ from the model at word 13 of 31
rc=1 UPSET u_pair.g_bank[0].u_ctrl bit 0 of word 5 written at 1185 ps FAIL table writes differ from the model at write 0
```

Bit 147 is bit 4 of the place's group field, the upset of review row D32.
In this case the first job's words go through ports 1, 3, 5 and 7, so
builders 1, 3, 5 and 7 fail and builder 0 does not.

## Fix

Every one of these instances is now a `ram_lut_tmr`, three copies written
together and voted bit by bit at the read. Ports, read lines and widths are
unchanged. The same upsets placed in copy 1 of each memory pass, and so do
copies 0 and 2:

```
rc=0 UPSET g_build[1].u_build.g_bank[0].u_places.g_copy[1].u_ram bit 147 of word 0 written at 1245 ps
rc=0 UPSET u_pair.g_bank[0].g_slot[0].u_ring.g_copy[1].u_ram bit 20 of word 5 written at 1185 ps
rc=0 UPSET u_pair.g_bank[0].u_ctrl.g_copy[1].u_ram bit 0 of word 5 written at 1185 ps
```

We chose the copies over SECDED for both memories. The arithmetic is in
`doc/spec/vote.rst` (Protected state). In short, the store is read by 32
place decoders in one cycle (about 11,000 LUT4 and five levels for SECDED,
about 4,700 LUT4-equivalents and one level for the copies). For the place
copies SECDED would be cheaper after packing (3,600 to 6,200 LUT places
against 9,700), but it puts about six levels between the copy read and the
word register, and the builder cannot take a second cycle without changing
the unit's ports.

A TRELLIS_DPR16X4 counts as two LUT4-equivalents, but it packs into six LUT
places (four RAM LUTs and two RAMW LUTs in nextpnr's count), so the copies
cost 2.2 times their LUT4-equivalent figure on the device.

## Copy check

`flow/list_ram_tmr.sh TOP` lists every `ram_lut_tmr` of the elaborated
design with width and depth, and `flow/check_tmr.py --rams` requires three
copies of ceil(width / 4) x ceil(depth / 16) TRELLIS_DPR16X4 each.
`make check-tmr` passes the list. On the vote generator:

```
2f4e8e1 netlist: tmr: 1 registers, 24 flip-flops in copies, ram: 128 voted RAMs, 3600 TRELLIS_DPR16X4 in copies, 0 errors
5a494ef netlist (plain ram_lut):
FAIL u_pair.g_bank[9].u_ctrl: TRELLIS_DPR16X4 per copy [0, 0, 0], expected 1
tmr: 1 registers, 24 flip-flops in copies, ram: 128 voted RAMs, 0 TRELLIS_DPR16X4 in copies, 128 errors
```

`flow/check_tmr_negative.sh` (`make check-tmr-negative`) builds a probe
with one ram_lut_tmr three ways and passes only the kept one:

```
tmr: 0 registers, 0 flip-flops in copies, ram: 1 voted RAMs, 9 TRELLIS_DPR16X4 in copies, 0 errors
FAIL u_mem: TRELLIS_DPR16X4 per copy [0, 0, 0], expected 3
FAIL u_mem: TRELLIS_DPR16X4 per copy [0, 3, 0], expected 3
copy check rejects a plain RAM and a vote from one copy
```

The paths of the listing for `dtt_top` (256 voted RAMs in two vote
generators) were matched against the 2f4e8e1 vote_gen netlist placed twice
under a stub top as `g_sl[0].u_vote` and `g_sl[1].u_vote`, with 7,200 cells
and no RAM error. `make synth` of the whole design was not run.

## Results

`flow/synth.sh vote_gen OUT -GSL=0`. The 5a494ef figures equal those of
a849741. TRELLIS_COMB is nextpnr's count after packing
(`--out-of-context --pack-only` for 5a494ef, the start of the place run for
2f4e8e1).

| vote_gen, superlayer 0 | 5a494ef | 2f4e8e1 |
|---|---|---|
| LUT4 | 28,653 | 32,624 |
| CCU2C | 1,602 | 1,602 |
| TRELLIS_DPR16X4 | 1,200 | 3,600 |
| LUT4-equivalents | 34,257 | 43,028 |
| Flip-flops | 8,324 | 8,324 |
| PFUMX, L6MUX21 | 3,022, 240 | 3,888, 219 |
| TRELLIS_COMB after packing | 40,869 | 59,240 (70 % of the device) |
| TRELLIS_RAMW | 1,200 | 3,600 |

The LUT4 grow by 3,971 against 4,672 voted bits, because part of the vote
went into PFUMX.

Out of context, `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --json OUT/vote_gen.json --placer static --seed N
--pre-pack flow/ooc_clocks.py`, one run per seed. With the default router
(router1) none of the three 2f4e8e1 runs finished. They were stopped after
35 to 50 minutes of routing with the count of unrouted arcs no longer
falling (127,932, 161,165 and 76,589 of about 272,800). We therefore give
three figures per seed: the estimate after placement, which both routers
share, the routed figure with `--router router2 --threads 1`, and the
router1 figure of a849741.

| Seed | placed, 5a494ef | placed, 2f4e8e1 | router2, 5a494ef | router2, 2f4e8e1 | router1, a849741 |
|---|---|---|---|---|---|
| 1 | 43.09 | 40.24 | 46.08 | 42.61 | 54.57 |
| 2 | 40.96 | 38.27 | 46.46 | 42.62 | 54.85 |
| 3 | 40.89 | 37.70 | 46.83 | 45.64 | 53.30 |

Router2 took 223, 239 and 281 s on 2f4e8e1 and 162 s on seed 1 of
5a494ef. Every worst path of 2f4e8e1 starts in the hit table's place
state and runs through the own stage's load and the pipeline advance,
none through a RAM vote:

```
seed 1  42.61 MHz  23.47 ns, 20.25 ns routing (86 %)
        u_select.dropped > u_select.g_place[25].write > rd_moves > fetch_valid > own_load > adv > take > lane_pop > r_lane (LSR)
seed 2  42.62 MHz  23.46 ns, 20.52 ns routing (87 %)
        u_select.dropped > u_select.g_place[25].write > rd_moves > fetch_valid > own_load > adv > take > own_load > u_pair.take_row > u_pair.read_row
seed 3  45.64 MHz  21.91 ns, 19.53 ns routing (89 %)
        u_select.dropped > u_select.g_place[25].write > rd_moves > fetch_valid > own_load > adv > u_pair.w_joint
```

The 5a494ef path of seed 1 with router2 is the new job's preparation into
a port's pick entry, as with router1 (`own_hit > u_select.new_port >
u_select.dropped > u_select.g_pick[6].entry`, 21.70 ns, 79 % routing).
The copies cost 2.7 to 2.9 MHz in every placement estimate and 3.5 MHz
routed on seed 1, through the larger spread of the logic rather than the
vote's level.

## Checks at 2f4e8e1

- `unit-vote` (16 cases, lane orders and the planted difference) and
  `unit-vote-burst` pass.
- `unit-ram` passes: an upset in each copy of a 149 x 16 `ram_lut_tmr` is
  masked, an upset of a plain `ram_lut` reads flipped, and a build whose
  vote is taken from the upset copy fails (`FAIL after the upset: voted read
  of word 5 is ...`).
- Core: `selftest` (5 planted differences caught), `single_muon`,
  `review_noise_pair` and `muons_noise` pass. The core testbench did not
  build at 5a494ef, because it did not list `rtl/common/ram_lut.sv`, which
  2f4e8e1 adds.
- Top level: `single_muon`, `muons_noise` and `track_five_hits` pass.
- `make lint` passes (57 s). `make check-tmr-negative` passes.

## Not run

- `make synth` of the whole design, `make check-tmr` on it and `make pack`.
- A router1 figure for 2f4e8e1, which did not finish (see above).
- The other suites, `make faults`, `make four-state` and the netlist smoke
  test. `ram_lut_tmr` has not been built with Icarus.
- The upsets of the fault build were placed by hand in the unit testbench.
  They are not part of `make faults`.
