# Upset injection and long runs on revision 3 at aad2bff

`make faults` and `make long` ran on a clone of aad2bff, whose RTL is that of
12b7b4a: the revision-3 vote path with words issued straight into the ways,
and the segment finder's shallower association. Both had last run on the
revision-2 data path.

```
219 of 226 upsets passed (26 flagged in a register, 1 as a reset of their domain), 1 of 1 negative checks held
```

| Run | Upsets | Passed | Classes that fail |
|---|---|---|---|
| 1b467fd (revision 2) | 226 | 219 | four plain classes |
| aad2bff (revision 3) | 226 | 219 | the same four plain classes |

The seven failures are the same plain registers as at 1b467fd: the clock
monitor's lock synchroniser (4 upsets), the voted control reset, the voted
right-link reset and the SPI chip-select synchroniser
(`runs/faults-1b467fd.md` gives what each does). Every upset in a triplicated
class passes. The run took 27 minutes 55 seconds at low priority beside other
jobs.

`make long` passed all four checks in 7 minutes 44 seconds:

```
PASS long_background_frames: 20064 crossings 130 to f8f checked, output phase 0 to 0 ps
PASS long_background_counters: 20064 crossings 130 to f8f checked, output phase 0 to 0 ps
PASS long_burst_frames: 264 crossings 330 to 437 checked, output phase 0 to 0 ps
PASS long_burst_counters: 264 crossings 330 to 437 checked, output phase 0 to 0 ps
```

In the background run the model skipped 784 vote words per superlayer over
20,064 crossings, and the RTL's counters equal the model's.

Not run at aad2bff: coverage, the netlist smoke test and the four-state run.
The hit table's places and pick have no upset hook, so upset injection
does not reach them (listed in the README).
