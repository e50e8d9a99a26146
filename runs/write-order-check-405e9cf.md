# Write order check across a jump of bx at 405e9cf

The write order assertion in `hist_way` stopped legal runs shortly after the
output was first enabled. Each way recorded, for every word, the turn left by
its last scan read, and cleared the record only on `rst`. When the crossing
counter loads, bx jumps and the scan slot with it, so a word read before the
load kept the turn of the old count. A vote issued for that word after the
load was then compared with the wrong turn. The same happens after a reload
through CONTROL bit 6 or BX_LOAD, a phase slip, and a processing reset. Every
word is read again within 256 cycles (128 crossings), which is why the cases
whose traffic starts thousands of crossings after the load never saw it.

We changed the check, not the design. The slot reaching a way steps by one
every cycle while bx counts. In a cycle where it does not, every recorded
turn is cleared at the end of the cycle and the vote of that cycle is not
checked, so a word is checked again from its first scan read under the new
count. The check is still inside `ifndef SYNTHESIS`.

The new case `enable_noise_muon` (written by `model/make_cases.py`) has an
idle period that ends in the crossing after status pin 1 first rises, a
clean muon 6 crossings later and noise at 1.5 hits per crossing and
superlayer in crossings 24 to 63. On ec64646, before the fix, it stopped 21
crossings into the traffic:

```
[478525000] %Error: hist_way.sv:227: Assertion failed in tb_top.tb_top.u_dut.g_sl[0].u_hist.g_bank[4].u_bank.g_way[1].u_way: way 12: vote for addr 36 turn 1 issued after its scan read
%Error: rtl/hist/hist_way.sv:227: Verilog $stop
FAIL enable_noise_muon: could not run: exit status 1, see build/tb/logs/enable_noise_muon.log
```

At 405e9cf:

```
PASS enable_noise_muon: 264 crossings e1c to f23 checked, output phase 0 to 0 ps, seed 7338477673081178973, 13.0 s
```

| Run | ec64646 | 405e9cf |
|---|---|---|
| `tb/top/run.sh enable_noise_muon` | stops on the assertion at 478.5 us | pass, muon primitive at e22 equal to the model |
| `tb/top/run.sh` (all cases and self-test) | not run | self-test and 38 cases pass, `probe_frames_disabled` fails as listed in `tests/suites.txt` |
| `tb/core/run.sh` (self-test and 13 cases) | not run | 18 pass |
| `tb/unit/hist/run.sh` | not run | 12 pass |
| `tb/unit/hist/negative.sh` | not run | all three faults caught |

The case guards its own placement. Run with `--idle 19100` it fails on the
status check at its first crossing (pins 1, expected 3), and with
`--idle 19130` on the check eight crossings earlier (pins 3, expected 1).

## Negative check

`tb/unit/hist/negative.sh` plants a bank that still issues a head whose word
was read in the cycle before. With the new check the assertion fires in
`next_turn`:

```
PASS caught: way 10: vote for addr 50 turn 1 issued after its scan read
```

The unit testbench counts bx without a jump, so this shows the check armed in
steady counting only. To see it armed after a load, the same fault was
planted in a copy of the sources and the top level built from it (not kept).
`enable_noise_muon` then stopped 73 crossings into the traffic:

```
[479825000] %Error: hist_way.sv:241: Assertion failed in tb_top.tb_top.u_dut.g_sl[0].u_hist.g_bank[6].u_bank.g_way[1].u_way: way 14: vote for addr 22 turn 0 issued after its scan read
```

`muons_noise` passed with that fault, because none of its votes reaches a way
exactly one cycle late.

## Not run

The four-state run, the netlist smoke test, coverage, fault injection and the
formal checks were not run again, because the change lies inside
`ifndef SYNTHESIS` and only adds simulation state. Traffic within 128
crossings of a jump is sent after the load at power-up (`enable_noise_muon`)
and after a processing reset (`reset_proc`, `reset_proc_muon`). A reload
through BX_LOAD is run on idle lanes only (`probe_reference_reload`), and no
case has a phase slip.
