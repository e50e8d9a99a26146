# Vote generator and segment finder, 71ac0dd to a849741

The vote generator was reworked in three parts that keep its behaviour at
every port cycle for cycle: the store and pairing with the events and
syndromes (`runs/vote-pair-3cef811.md`), the word builders
(`runs/vote-build-21c6926.md`) and the hit table's pending words and pick
(`runs/vote-select-85336f5.md`). The segment finder lost carry chains and
carried state (`runs/seg-size-67eea24.md`). a849741 merges the four. Each
unit was synthesised alone with `flow/synth.sh` and placed and routed alone
with the command of `flow/ooc.sh` on the seeds of the earlier runs, side by
side:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/vote_gen.json --placer static --seed N \
      --pre-pack flow/ooc_clocks.py --report rN.json --log rN.log

## Results

| Figure | 71ac0dd | a849741 |
|---|---|---|
| vote generator alone, seeds 1, 2, 3 | 38.3, 38.4, 39.4 MHz | 54.57, 54.85, 53.30 MHz |
| vote generator, LUT4-equivalents per superlayer | 37,410 | 34,257 |
| vote generator, flip-flops | 8,319 | 8,324 |
| segment finder alone, seeds 1, 2 | 91.75, 91.92 MHz | 98.20, 94.63 MHz |
| segment finder, LUT4-equivalents per superlayer | 36,904 | 33,775 |
| whole design, LUT4-equivalents (`make synth`) | 203,468 | 190,904 |
| whole design, flip-flops | 74,786 | 73,118 |
| packing, logic cells and flip-flops | 235,952 (282 %), 74,786 | 217,020 (259 %), 73,118 |
| `make lint` | about 5 minutes | 85 s |

The vote generator of revision 2 (four builders, ec363f2) reached 71.2 and
62.1 MHz at 17,138 LUT4-equivalents, and its predecessor 100.0, 93.5 and 98.6
MHz. The segment finder before revision 2 reached 115.7 and 110.3 MHz, and
the whole design was 168,981 LUT4-equivalents.

## Worst paths of the vote generator

The pick and the builders no longer limit the unit. Every seed now ends in
the write of a new job into the table:

    clk-to-q  0.40  0.40 Source fx_TRELLIS_FF_Q_3.Q
    routing   0.93  1.32 Net fx[50] (71,33) -> (67,32)
    ...       u_select.new_two ... CCU2C ... dropped ... 
    setup     0.00 18.33 Source u_select.g_place[21].won_..._TRELLIS_FF_Q_3.M
    4.49 ns logic, 13.83 ns routing                     (seed 1, 30 cells)

Seed 2 starts at `own_hit` and seed 3 at `fx`, and both end in a port's pick
entry register (18.23 and 18.76 ns). In the cycle of the write the select
computes the job's margin from the cycle count and its base, the words past
their read, the first and second groups and their offers, and registers them
in the place and the pick. `vote_select` placed alone did not show this path,
because its job inputs are ports there and nextpnr does not time paths from
ports out of context. The fix is to prepare the job one cycle earlier from
the values that load the own stage and the widening fix stage, with the
margin kept as a 13-bit count that steps while the job waits for a place.
The pick loop alone then limits at about 62 MHz (14 to 17 cells, 79 %
routing) and `vote_pair` at about 84 MHz.

## Checks at a849741

```
61 passed, 0 failed
known misses: 4, each listed in tests/suites.txt and the README
PASS fourstate: no X or Z on any checked output over crossings 1655 to 2655
```

`make smoke` (the netlist of `make synth` at a849741, written as Verilog and
built with Verilator in 2,345 s on a loaded machine):

```
PASS idle: 264 crossings 130 to 237 checked, output phase 0 to 0 ps
PASS reset_proc: 544 crossings 230 to 44f checked, output phase 0 to 0 ps
PASS ecc_single: 384 crossings 630 to 7af checked, output phase 0 to 0 ps
PASS table_readback: 264 crossings 130 to 237 checked, output phase 0 to 0 ps
4 passed, 0 failed
```

`make lint` passes. Every unit, core and top-level suite passes, among them
the vote generator's eleven cases, its burst and five new directed cases for
the table, the pick, drops, edge columns and partners. The sixth directed
case, `empty_bad`, is a known miss (the association output of an
uncorrectable entry). `make four-state` passes on the elaborated netlist.

## Not met and not run

- The vote generator misses 107 MHz by a factor of about 2, and it is slower
  and twice as large as the four-builder unit. The table cannot shrink below
  16 + 16 places without falling under 95 % on some seed
  (`runs/vote-path-capacity.md`).
- The segment finder misses 107 MHz on both seeds (association stage 11 and
  the first two peaks of a slot, 75 % routing).
- The design is 190,904 LUT4-equivalents against the 168,981 of revision 1
  and the device's 83,640, so place and route at full size has not run.
- The worst path inside each part of the vote generator other than the first
  one was not extracted (no detailed timing report was run on the unit).
