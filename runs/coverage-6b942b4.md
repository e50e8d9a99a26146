# Line coverage of the revision-2 data path at 6b942b4

`make coverage` (`flow/line_coverage.py`) ran the unit testbenches and every
top-level case of `tests/suites.txt` in Verilator coverage builds on a clone
of 6b942b4, the first commit with the revision-2 data path. Every case with a
primitive passes now, so covered lines of the histogram, segment finder and
correlator are also checked lines, which they were not at 57cf24a.

The three cases with a second clock stop or a reconfiguration request timed
out at the harness's 600 s in the coverage build (152 crossings checked each)
on a loaded machine, and the script leaves them out and exits 1. They pass in
the plain build. The figure below is from the other 34 cases.

```
top-level line coverage 97.0 %, target 90 %: met
least covered: ctrl_secded_dec.sv 0.0, ctrl_secded_enc.sv 0.0, hist_decode.sv 64.3, ram_sdp.sv 83.3, ctrl_counters.sv 92.9, spy_top.sv 94.6, link_rx.sv 95.3, ctrl_proc.sv 96.2
FAIL top-level case clock_loss_reconfig did not pass and is left out
FAIL top-level case clock_loss_again_windows did not pass and is left out
FAIL top-level case clock_loss_again_release did not pass and is left out
```

| Run | Top-level cases | Line coverage |
|---|---|---|
| 57cf24a | 10, all with empty frames | 94.9 % |
| 6b942b4 | 34, primitives in 12 of them | 97.0 % |

Not covered: the control SECDED encoder and decoder functions appear with no
hit line because Verilator does not count lines inside functions, and the
histogram decoder's correction paths are reached only by the ECC cases. The
association store's clear of ec363f2 came after this run. Lines of the golden
image are outside the top-level testbench.
