# Vote generator, segment finder and design size at 2a5239f

Revision 2 of the data path, and then revision 3 and the protection of every
distributed RAM, left the vote generator and the segment finder slower
alone than the first data path and the design larger. This record puts the
three figures side by side. The unit runs and their causes are in
`runs/vote-prep-f88e0b8.md` and `runs/seg-timing-3e9f807.md`, and the design
figure is `make synth` in `.ci/run` on a clean clone of 2a5239f, which
passed.

Each unit was synthesised alone with `flow/synth.sh UNIT OUT -GSL=0` and
placed and routed alone on the seeds of the earlier runs with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/UNIT.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --detailed-timing-report

The vote generator needs `--router router2 --threads 1` to finish seeds 1
and 2. The target is 107.01 MHz.

| Figure | First data path (cc9b7ea) | Revision 2 (ec363f2) | 13ed7c3 | 2a5239f |
|---|---|---|---|---|
| segment finder alone, seeds 1, 2 (MHz) | 115.7, 110.3 | 87.1 (seed 1) | 96.45, 90.73 | 104.99, 101.03 |
| vote generator alone, seeds 1, 2, 3 (MHz) | 100.0, 93.5, 98.6 | 71.2, 62.1 | 42.61, 42.62, 45.64 (router2) | 44.10, 48.38, 45.59 (router2), 51.44 on seed 3 with the default router |
| segment finder, LUT4-equivalents per superlayer | not recorded | 37,855 | 37,632 | 37,580 |
| vote generator, LUT4-equivalents per superlayer | 20,906 | 17,138 | 43,438 | 43,634 |
| whole design, LUT4-equivalents | 168,981 | 182,118 | 211,522 | 211,810 |
| right crossing for four-hit tracks, seed 1 | not measured | 73.29 % | 95.62 % | 95.62 % |

The vote generator and segment finder figures of 13ed7c3 are those of
2f4e8e1 and f66f4ab, whose units it holds unchanged apart from the flush of
the vote generator at a jump of the count. Every change of 2a5239f keeps
both units cycle-exact at their ports against fbc2fdc, so the model's
efficiency stands.

## What limits each figure

- The segment finder misses 107.01 MHz by 0.17 and 0.55 ns. Both seeds end
  in the selection of the kept combination, from a fit lane's chi2 into
  `win_set` and `win_combo`, with about 7.1 ns of routing toward the
  multipliers.
- The vote generator ends in the pick loop on every seed: a place's offer,
  one port's 64-entry priority tree and the win, back into the place's next
  offer, with about 3.3 ns of logic and 83 to 87 % routing. The unit fills
  71 % of the device's LUT places alone, so the 32 places and eight trees
  spread over most of it. The first data path reached 100 MHz with a vote
  path that kept 73 % of four-hit tracks. A pick over two cycles or a smaller
  table shortens the loop but costs efficiency (about 94.5 % and 95.31 % on
  seed 2, `runs/vote-path-capacity.md`).
- The design is 42,829 LUT4-equivalents above the first data path's figure.
  The vote generator that reaches 95 % takes about 17,100 per superlayer more
  than the four builders, and the voted copies and SECDED of the data path's
  distributed RAMs about 12,600 per superlayer. The preparation of the vote
  generator's jobs made it 196 larger than at 13ed7c3, and the segment
  finder's changes made it 52 smaller.

## RAM upsets at 2a5239f

Both units changed, so the RAM rows of `make faults` were run again on the
clean clone of the CI run, with `ROLES="ram directed negative_ram" JOBS=5
tb/fault/run.sh` (30 minutes 36 seconds, build included):

```
104 of 104 RAM upsets and 3 of 3 directed RAM upsets passed, 1 of 1 negative checks held
```

The 13 RAM classes each took 8 upsets, as at 13ed7c3
(`runs/faults-ram-13ed7c3.md`).

## Not run

- Hold out of context, which nextpnr does not report there.
- Seeds other than those listed.
- Full-size place and route, which cannot run while the design is about
  2.5 times the device.
- The register rows of `make faults`, `make long`, `make coverage`,
  `make four-state` and the netlist smoke test at 2a5239f. The smoke test
  passed at fbc2fdc (`runs/smoke-fbc2fdc.md`).
