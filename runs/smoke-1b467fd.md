# Netlist smoke test on the revision-2 data path at 1b467fd

`make smoke` synthesised the board with `flow/synth_units.py`, wrote the
netlist as Verilog, built it with the project's DP16KD and MULT18X18D models
in Verilator and ran the four smoke cases at the pins on a clone of 1b467fd.
Every block RAM was loaded with its image (122 block RAMs; the projection
tables of both vote generators hold `rtl/gen/projection_ram0.mem` and
`projection_ram1.mem`).

```
smoke: netlist model built in 1080 s
PASS idle: 264 crossings 130 to 237 checked, output phase 0 to 0 ps, seed 12358448011039297145, 349.9 s
PASS reset_proc: 544 crossings 230 to 44f checked, output phase 0 to 0 ps, seed 11334186266933377415, 374.8 s
PASS ecc_single: 384 crossings 630 to 7af checked, output phase 0 to 0 ps, seed 11285929794248385633, 448.2 s
PASS table_readback: 264 crossings 130 to 237 checked, output phase 0 to 0 ps, seed 11603314328951314709, 443.9 s
4 passed, 0 failed
```

The run took 32 minutes. Its cases carry only empty frames, so no primitive
is compared on the netlist, and the four bad inputs of `tb/smoke/negative.sh`
were not run again here (they were caught at cc9b7ea).
