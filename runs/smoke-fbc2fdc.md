# Netlist smoke test at fbc2fdc

The RTL of fbc2fdc equals that of 13ed7c3, with every distributed RAM of the
data path protected and the histogram planes at 18,710 LUT4-equivalents. The
netlist was last simulated at a849741, before both. The run was made on a
clone of fbc2fdc on a host shared with other runs, held to three cores.

We ran the synthesis step of `make synth` with two jobs instead of one per
core (`flow/synth_units.py build/synth --jobs 2`, then `flow/resources.py`).
It took 25 minutes 25 seconds and gave the figures of the CI run, 211,522
LUT4-equivalents, 73,220 flip-flops, 122 EBRs and 68 multipliers, with
18,710 for the two planes. `JOBS=2 make smoke` then found the netlist up to
date and ran `tb/smoke/run.sh` alone. Every block RAM was loaded with its
image, and the eight projection table RAMs of the two vote generators hold
`rtl/gen/projection_ram0.mem` and `projection_ram1.mem`.

```
netlist: 122 block RAMs
smoke: netlist written as Verilog in 29 s
smoke: netlist model built in 2587 s
smoke: cases ran in 1672 s
PASS idle: 264 crossings 130 to 237 checked, output phase 0 to 0 ps, seed 12358448011039297145, 668.1 s
PASS reset_proc: 544 crossings 230 to 44f checked, output phase 0 to 0 ps, seed 11334186266933377415, 761.8 s
PASS ecc_single: 384 crossings 630 to 7af checked, output phase 0 to 0 ps, seed 11285929794248385633, 940.4 s
PASS table_readback: 264 crossings 130 to 237 checked, output phase 0 to 0 ps, seed 11603314328951314709, 910.5 s
4 passed, 0 failed
```

All four cases pass with the seeds of the earlier runs.

## Times

| Stage | Time |
|---|---|
| Synthesis, two jobs | 25 min 25 s |
| Verilog netlist | 29 s |
| Verilator, two threads (elaboration 75 s, conversion 1,844 s, build 519 s) | 43 min 7 s |
| Four cases, two at a time | 27 min 52 s |
| `make smoke` in all | 71 min 37 s |

The model took 43 minutes against 18 minutes at 1b467fd, because Verilator
and the compiler had two threads here and the C++ grew to 242 MB in 605
files. Each case ran about twice as long as at 1b467fd.

## Not run or not checked

- The cases carry empty frames only, so no primitive is compared on the
  netlist. `reset_proc` and `ecc_single` run in noise, so the planes take
  vote words, but a lost flag would not show at the pins without a muon.
  The vote path of the smaller plane is checked in
  `runs/hist-size-13ed7c3.md`.
- The four bad inputs of `tb/smoke/negative.sh` were not run again.
- The simulation has no delays, so set-up, hold and glitches are not seen.
