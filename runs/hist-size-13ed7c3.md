# Size of the histogram plane under the lead bound

The two histogram planes fell from 24,314 to 18,710 LUT4-equivalents (12,157
to 9,355 each) when the issue check of `hist_bank` changed from the sign of
the lead (`!ahead[7]`, 5a494ef) to the bound `ahead <= VOTE_LEAD` of 49709ea.
No logic was lost. ABC maps the same function into fewer and deeper LUTs,
because the new compare lengthens the longest path of the plane, and ABC maps
the whole plane to that path's delay. The figures below are from the RTL of
13ed7c3, with `flow/synth.sh hist_plane OUT` as `flow/synth_units.py` runs it
(the plane has no parameters), and from the same tree with the old compare
put back.

## Figures

| Plane, flattened | LUT4 | CCU2C | L6MUX21 | PFUMX | FF | LUT4-eq | ABC delay target |
|---|---|---|---|---|---|---|---|
| old compare | 12,041 | 58 | 975 | 3,330 | 6,044 | 12,157 | 2,905 |
| new compare | 9,175 | 90 | 0 | 1,774 | 6,044 | 9,355 | 3,727 |
| old compare, `abc9 -D 3727` | 9,070 | 58 | 0 | 1,760 | 6,044 | 9,186 | 3,727 |
| new compare, `abc9 -D 2905` | 9,175 | 90 | 0 | 1,774 | 6,044 | 9,355 | 3,727 |
| bound as a 256-bit constant table | 10,017 | 58 | 202 | 2,116 | 6,044 | 10,133 | 3,440 |

Every row also has 32 EBRs. The first two rows are the figures of 5a494ef and
13ed7c3. The `-D` runs stop `synth_ecp5` before `map_luts`, run
`abc9 -W 300 -D N` and go on from `map_cells`. The last row replaces only the
compare by a lookup in a constant mask of the leads 1 to 45 (a scratch copy,
not committed).

## Cause

The netlist that ABC receives is the same apart from the compare. ABC gets
7,825 inputs and 6,994 outputs in both, 41,307 AND nodes against 41,243,
and 203 boxes against 171. The 32 extra boxes are the carry cells of the
eight compares. Every flip-flop, carry cell and EBR of the plane (6,112
cells) has the same name before and after `abc9`, so none is removed by it.

`synth_ecp5` runs `abc9 -W 300` without a delay target, so ABC takes the
longest path it finds as the target and recovers area everywhere else:

```
old compare:  ABC: A:  Del = 2905.00.  Ar =   12132.0.  Edge =    31684.
new compare:  ABC: A:  Del = 3727.00.  Ar =    9176.0.  Edge =    29403.
```

The old check needed only bit 7 of `read_slot - slot`. The new one is a
second carry chain behind that subtraction, and `take` drives the issue,
the read address and the forwarding compares of both ways. Given the same
target, the old compare maps to 9,070 LUT4 and no L6MUX21. Asked for 2,905,
ABC still reaches only 3,727 with the new compare. The table form, without
the second chain, gives 3,440 and a size in between. The size follows the
target.

The LUTs that go are in the D stage of the 16 ways. By the names that
`autoname` gives the mapped cells:

| Cells named after | LUT4 | PFUMX | L6MUX21 |
|---|---|---|---|
| `merged` | 5,527 to 3,656 | 1,948 to 436 | 962 to 0 |
| `d_stale` | 944 to 82 | 23 to 7 | 6 to 0 |
| `d_kill` | 284 to 166 | 37 to 20 | 5 to 0 |
| `d_forward` | 84 to 41 | 18 to 9 | 1 to 0 |
| all cells of the ways | 11,890 to 9,038 | 3,329 to 1,773 | 975 to 0 |

This is the correction, the kill and the merge of the forwarded word and the
mask. They now take more LUT levels. The longest chain that `yosys sta`
reports behind the syndrome register `d_syndrome` has 8 LUT4 in the new
netlist and 6 cells in the old one. Placed alone, the plane
reached 114.63 MHz against 119.66 MHz on seed 1 (`runs/bx-jump-8aa0ce3.md`).

With the hierarchy kept (`synth_ecp5 -noflatten`), each module is mapped
to its own target, and the compare only adds to `hist_bank`:

| Module, all instances | Old compare LUT4 / CCU2C | New compare LUT4 / CCU2C |
|---|---|---|
| `hist_decode` (16) | 11,904 / 0 | 11,904 / 0 |
| `hist_way` without the decoder (16) | 7,647 / 0 | 7,656 / 0 |
| `hist_bank` without the ways (8) | 114 / 32 | 123 / 64 |
| `tmr_reg` (2) and `hist_plane` | 161 / 26 | 161 / 26 |
| Total | 19,826 / 58 | 19,844 / 90 |

The kept hierarchy is 1.6 and 2.2 times the flattened size, mostly in the
decoders, which alone are larger than the flattened plane.

## Checks

- The flattened plane before and after `abc9 -W 300` was checked by SAT,
  with every flip-flop and EBR cut into a pair of ports named after the
  cell and the carry cells expanded from `cells_sim.v` (`miter -equiv`,
  `sat -verify -prove trigger 0`). The proof took 812 s:
  `SAT proof finished - no model found: SUCCESS!`. With one mapped LUT
  inverted it failed in 60 s: `SAT proof finished - model found: FAIL!`.
- The netlist of the plane from `flow/synth.sh`, byte for byte the one in
  `build/synth` of the smoke run, was simulated beside the RTL plane of
  13ed7c3 in one Verilator testbench. Eight ports carry words in two cycles
  of three, 90 % of them 1 to 60 slots ahead of their read and the rest
  anywhere in the ring, so about a quarter lie 46 to 127 ahead, where the two
  compares differ. Rare jumps of `bx`, data path resets, ECC injections and
  sweeps are mixed in, and every output is compared in every cycle.

| Run | Cycles | Words | Scan words with flags | Mismatching cycles |
|---|---|---|---|---|
| new netlist, seed 1 | 400,000 | 2,133,516 | 714,972 | 0 |
| new netlist, seed 2 | 400,000 | 2,134,405 | 712,213 | 0 |
| new netlist, seed 3 | 400,000 | 2,133,162 | 713,527 | 0 |
| old compare's netlist against the new RTL, seed 1 | 20,000 | 106,886 | 35,569 | 14,695, the first at cycle 360 |

## Not run or not checked

- `equiv_opt` with the full cell models and `equiv_induct` was stopped by
  its time-out after 50 minutes without a result. `equiv_simple` could not
  decide the cones that end in cells it has no model for. The cut-point SAT
  check above replaces both.
- The SAT check covers `abc9` only. The passes before it were compared
  through ABC's inputs and the cell names, and the whole flow through the
  simulation, which is not a proof.
- The path that sets the target of 3,727 was not traced inside ABC. That it
  runs through the new compare follows from the table form, which changes
  only the compare and moves the target.
- The vote ports are inputs of the unit, so the longer issue path is timed
  only in the place and route of the whole design, which has not run.
