# Units placed and routed alone after the unit reductions

Commit ef135d4, the unit netlists of `flow/synth_units.py` (the run of
`runs/synth-ef135d4.md`), then `flow/ooc.sh` for each unit:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json UNIT.json --placer static --seed 1 --pre-pack flow/ooc_clocks.py

with every clock a third above its frequency. The figures are after routing,
on a machine shared with a CI run. nextpnr reports no hold figure here, so
hold is unchecked.

| Unit | Clock | Target | Reached | Result | At 5b8dcff |
|---|---|---|---|---|---|
| `ctrl_top` | `clk_proc` | 107 MHz | 121.3 MHz | met | 130.7 |
| `ctrl_top` | `clk_link_r` | 160 MHz | 190.0 MHz | met | 179.2 |
| `ctrl_top` | `clk_ctrl` | 67 MHz | 135.0 MHz | met | 131.7 |
| `correlator` | `clk` | 107 MHz | 119.0 MHz | met | 121.2 |
| `spy_top` | `clk` | 107 MHz | 126.7 MHz | met | 74.5 |
| `hist_plane` | `clk` | 107 MHz | 107.9 MHz | met, by 0.8 % | 74.0 |
| `seg_sl` (superlayer 0, whole) | `clk` | 107 MHz | 94.1 MHz | missed | not placed |
| `vote_gen` (unchanged) | `clk` | 107 MHz | 83.4 MHz | missed | 83.4 |

`out_framer` cannot be placed alone, because nextpnr places an ODDRX2F only
next to a pad. Its section (`doc/spec/corr.rst`) times it with the ODDRX2F
model read in place of the cell, 176.5 to 194.9 MHz on three seeds. The link
receiver is timed with real pins by `tb/unit/link/timing.sh`: 165.1 to 177.5
MHz on the link side against 160 and 115.6 to 122.5 MHz on the processing side
against 107, eight seeds (`doc/spec/link.rst`).

One superlayer's segment finder fills 33,050 logic cells, 7,810 flip-flops
and 34 multipliers when placed alone, 40 % of the device.

Cause and fix of the misses:
- `seg_sl`: the path from the peak finder's candidate register through the
  column arithmetic of association, the hit store's LUT RAM and its carry
  compare, 9 levels between two registers in different sub-units. The planned
  fix is a register on the candidate at association's input, which can take
  the cycle that the schedule gained when the job started to load one cycle
  earlier.
- `vote_gen`: the hit store's pair and deadline logic in one cycle, as
  before. The unit was not changed in this round (review row D22).
- `hist_plane` meets its target by less than 1 %. Its worst path runs from
  the EBR output through the syndrome (9.27 ns).

`runs/ooc-ef135d4-seg_sl.png` shows that placement, one dot per placed cell:
the peak finder in yellow, association in dark blue, the eight fit lanes in
dark red and the shared segment stage in grey. It is the only placement
picture so far, because the whole board cannot be placed.

## After the input register of association

Commit 2a19e8c registers the candidate at association's input. Its `seg_sl`
netlist (`flow/synth.sh seg_sl OUT -GSL=0`), placed alone with the command
above, reaches 104.2 MHz on seed 1 and 100.6 MHz on seed 2, still short of
107. The worst path of seed 1 now runs inside the peak finder, from its
expected scan tag through the accepted words and class counts into the next
counts, with about 8 ns of its 10 ns in routing.
