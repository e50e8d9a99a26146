# Golden image after the clock monitor change

Commit 027d675 with the change to the clock monitor's loss pulse, rebuilt with
`make golden` (synthesis, place and route on seed 1, bitstream, lint, pin check
and the flash check's own tests). Every step passed. Seeds 2 to 4 were placed
and routed from the same netlist with `flow/pnr.sh
build/golden/synth/dtt_golden.json build/golden/seeds/seedN N`.

## Cause and fix

The golden image uses the operational image's clock monitor
(`ctrl_clk_mon`). Its loss pulse, which sets STICKY bit 0, was raised only
when the monitor left its running state. A loss of lock while the 16 good
windows were being counted, or during the 128-cycle wait after the release,
put the monitor back to counting without setting the bit. After a STICKY
write during such a recovery the bit then stayed clear through a second loss.

The monitor now keeps a triplicated bit that says whether both locks were high
in the last cycle. A lock that falls raises the pulse in every state, and so
does a bad window once a good window has been counted or the domains have been
released. The state register grew from 14 to 15 bits per copy.

## Results

| Figure | cc9b7ea | 027d675 with the change |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 487 | 492 |
| LUT4 before packing, of them in carry cells | 425, 130 | 430, 130 |
| Flip-flops | 316 | 319 |
| Copy flip-flops, outside their band | 72, 0 | 75, 0 |
| Control clock, seed 1 | 139.8 MHz | 131.7 MHz |
| `clk_proc`, `sclk_r`, `sclk_l`, seed 1 | 765.7, 704.2, 646.8 MHz | 737.5, 644.8, 646.8 MHz |
| Hold violations | none | none |
| Bitstream | 1,927,725 bytes | 1,927,725 bytes |

    Info: Max frequency for clock                        'clk_proc': 737.46 MHz (PASS at 80.00 MHz)
    Info: Max frequency for clock                          'sclk_r': 644.75 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock                          'sclk_l': 646.83 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock '$glbnet$clk_osc_i$TRELLIS_IO_IN': 131.73 MHz (PASS at 50.00 MHz)
    Info: Clock '$glbnet$clk_fe' has no interior paths

The slowest control path (7.59 ns, 21 steps) still runs through the monitor's
state, from copy 0 back into copy 0. The crossings into the control clock are
the divided clocks, 0.76 to 0.78 ns routed.

| Seed | Control, MHz | `clk_proc`, MHz | `sclk_r`, MHz | `sclk_l`, MHz | Hold | Copies outside their band |
|---|---|---|---|---|---|---|
| 1 (committed) | 131.7 | 737.5 | 644.8 | 646.8 | none | 0 of 75 |
| 2 | 130.6 | 512.6 | 765.7 | 657.9 | none | 0 of 75 |
| 3 | 138.5 | 684.9 | 564.3 | 740.2 | none | 0 of 75 |
| 4 | 133.8 | 656.6 | 737.5 | 615.0 | none | 0 of 75 |

The flash check passed the stand-in image and rejected the same six bad
images, each for the reason given in `runs/golden-cc9b7ea.md`.

The clock crossing check of `tb/unit/ctrl/run.sh` passes on `dtt_golden`. Its
only crossings are the three divided clocks, each taken straight from a
flip-flop.

`runs/golden-027d675.png` shows the placement of seed 1 in the colours of the
earlier record.

## Not checked

- The golden image still has no testbench of its own. The new STICKY bit 0
  behaviour was simulated in the operational image (`tb_ctrl` and the
  top-level cases `clock_loss_again_windows` and `clock_loss_again_release`),
  which uses the same monitor, but not in `dtt_golden`.
- Nothing was loaded on a device, and the operational image is still not
  assembled.
