# Upset injection on the revision-2 data path at 1b467fd

`make faults` (`tb/fault/run.sh`) ran on a clone of 1b467fd, the data path of
revision 2 with the association store's clear. It places single upsets in
every class of triplicated register and in the plain reset and synchroniser
registers, in mid-traffic of top-level cases, and checks every frame against
the model. It took 17 minutes 26 seconds.

```
219 of 226 upsets passed (26 flagged in a register, 1 as a reset of their domain), 1 of 1 negative checks held
```

| Run | Upsets | Passed | Classes that fail |
|---|---|---|---|
| cc9b7ea and 57fc106 | 224 | 217 | four plain classes |
| 1b467fd | 226 | 219 | the same four plain classes |

The two new upsets are the frame FIFO's write-side reset vote
(`u_framer.u_fifo.u_wside`), and both pass. Every upset in a triplicated class
passes. The seven failures are in the same plain registers as before:

- the clock monitor's lock synchroniser (`u_clk_mon.u_sync`, 4 upsets): taken
  as a loss of PLL lock, so the fast domains are held in reset and the
  forwarded clock stretches;
- the voted control reset (`u_rst_seq.u_ctrl`): no frame for a relock;
- the voted right-link reset (`u_rst_seq.u_link_r`): one clipped frame;
- the SPI chip-select synchroniser (`u_spi.u_sync_cs`): one read returns
  zero.

Not checked: the cases carry noise and few primitives, so upsets in the
histogram, vote and segment classes are seen mainly through framing and the
crossing field; no upset is placed during alignment, resets or register
accesses.
