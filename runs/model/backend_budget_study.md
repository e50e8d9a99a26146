# Cost of a smaller or shorter segment back end

Commits d35b2a4 (first two runs) and eddd99b (last two).
The uncommitted changes that the records mention were in documents, the
Makefile, the testbench and units other than the model.

```
python3 model/figures.py background --comb-cap 4
python3 model/figures.py background --no-ghost-after
python3 model/figures.py background --cand-per-slot 1
python3 model/figures.py background --hits-per-layer 1
```

Review row D23 shows that no implementation of the present schedule can
deliver the segments of a group in the 27 cycles after its scan start, and
row D24 that the segment finder is too large for the device at its present
caps. The changes that would shorten or shrink the back end alter the model,
so we measured them at the design background (60,000 crossings, seed 1)
before choosing.

| Variant | Efficiency, four-hit tracks | False primitives of sent | Record |
|---|---|---|---|
| specification (8 combinations, ghost window to the end of the slot group) | 95.79 +- 0.41 % | 1,628 of 3,071 | `background.md` |
| 4 combinations per candidate | 92.57 +- 0.54 % | 924 of 2,343 | `background_comb_cap4.md` |
| ghost window ending at the segment's own crossing | 95.83 +- 0.41 % | 2,080 of 3,525 | `background_no_ghost_after.md` |
| 1 candidate per slot | 91.03 +- 0.58 % | 1,573 of 2,973 | `background_cand1.md` |
| 1 kept hit per layer | 91.41 +- 0.57 % | 1,550 of 2,978 | `background_hits1.md` |

- Halving the combinations loses 3.2 % of the tracks and misses the 95 %
  target, so the cap stays at 8 and the fit lanes must take two combinations
  per cycle.
- Ending the ghost window at the segment's own crossing keeps the efficiency
  and lets every slot leave as soon as its own candidates are fitted. It
  sends 452 more false primitives in 60,000 crossings (0.035 per crossing
  against 0.027). Whether that rate is acceptable is for the collector's
  side to judge; nothing in the requirements bounds it.

- One candidate per slot or one kept hit per layer would halve association
  and the fit lanes, but each loses about 4.5 % of the tracks. The caps that
  size the segment finder therefore cannot be lowered.

None of these changes is in the specification. The bursts were not rerun.
