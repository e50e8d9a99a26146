# Design background: efficiency, skipped words, ghosts, candidates and combinations

Command: `python3 model/figures.py --out runs/model all`

Commit: 6354b4e

Vote path: Vote path with a hit table and one word port per pair of ways, cycle by cycle.

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

Each seed runs 120000 crossings at the design background, with 0.992 hits per crossing and superlayer for seed 1.

## Right-crossing efficiency of four-hit superlayer tracks

| Seed | Four-hit tracks | Found | Efficiency | Slot 0 of the group | Slot 1 of the group | Pair rule, no word skipped |
|---|---|---|---|---|---|---|
| 1 | 4840 | 4628 | 95.62 +- 0.29 % | 96.20 +- 0.39 % | 95.02 +- 0.44 % | 96.28 +- 0.27 % |
| 2 | 4651 | 4438 | 95.42 +- 0.31 % | 95.76 +- 0.42 % | 95.10 +- 0.44 % | 96.00 +- 0.29 % |
| 3 | 4813 | 4595 | 95.47 +- 0.30 % | 96.55 +- 0.37 % | 94.42 +- 0.46 % | 96.07 +- 0.28 % |
| all | 14304 | 13661 | 95.50 +- 0.17 % | | | 96.12 +- 0.16 % |

The target of at least 95 % on each seed is met. A track is found when a sent primitive of its crossing holds a segment of its superlayer within 512 u of the true position.

The last column runs the pair rule with every word landed, so the vote path's own losses are the difference between the two.

Lost tracks of all seeds by the first stage that misses them:

| Stage | Tracks |
|---|---|
| candidate in a neighbouring bin, span misses the slope | 229 |
| no candidate within one bin | 209 |
| candidate, no passing combination among the first 8 | 170 |
| segment dropped as a ghost | 32 |
| segment found, not among the two sent | 3 |

## Vote words

| Seed | Vote words | Per crossing and superlayer | Skipped | Late pair votes |
|---|---|---|---|---|
| 1 | 1158707 | 4.83 | 10494 | 5020 |
| 2 | 1161760 | 4.84 | 10388 | 5436 |
| 3 | 1161928 | 4.84 | 10708 | 5425 |

| Cycles from issue to the scan read, seed 1 | words (40 means 40 or more) |
|---|---|
| 1 | 10212 |
| 2 | 22133 |
| 3 | 3876 |
| 4 | 126562 |
| 5 | 33476 |
| 6 | 61714 |
| 7 | 136411 |
| 9 | 111818 |
| 10 | 81840 |
| 11 | 15972 |
| 12 | 125276 |
| 13 | 32770 |
| 14 | 45844 |
| 15 | 88864 |
| 17 | 60513 |
| 18 | 41241 |
| 19 | 4999 |
| 20 | 58382 |
| 21 | 12367 |
| 22 | 18647 |
| 23 | 27856 |
| 25 | 17049 |
| 26 | 6548 |
| 27 | 1368 |
| 28 | 8228 |
| 29 | 607 |
| 30 | 2084 |
| 31 | 1106 |
| 33 | 652 |
| 34 | 73 |
| 35 | 127 |
| 36 | 83 |
| 38 | 8 |
| 39 | 1 |

The smallest lead before the scan read over all seeds is 1 cycles.

| Hits of one superlayer with one lane start, all seeds | crossings |
|---|---|
| 1 | 280384 |
| 2 | 139378 |
| 3 | 40247 |
| 4 | 7632 |
| 5 | 878 |
| 6 | 75 |
| 7 | 1 |

| Lane start minus stamp, all seeds | hits |
|---|---|
| 1 | 182827 |
| 2 | 215288 |
| 3 | 247305 |
| 4 | 47850 |
| 5 | 15084 |
| 6 | 4837 |
| 7 | 1386 |
| 8 | 477 |
| 9 | 129 |
| 10 | 50 |
| 11 | 18 |
| 12 | 2 |
| 13 | 2 |
| 14 | 1 |

21986 of 715256 hits start more than 4 crossings after their stamp, which only a hit queued behind another can do. Only such hits lose pair votes to the deadline.

## False primitives

13134 of 21745 sent primitives hold no segment of a muon of their crossing, 0.0365 per crossing. Their segments, by the nearest muon within 16 crossings and 2048 u:

| Segment | Count |
|---|---|
| after a muon, 3 hits | 2780 |
| after a muon, 4 hits | 48 |
| before a muon, 3 hits | 8449 |
| before a muon, 4 hits | 164 |
| no muon near, 3 hits | 1803 |
| no muon near, 4 hits | 33 |

## Candidates and combinations, seed 1

| Candidates per voted slot | slots |
|---|---|
| 0 | 200862 |
| 1 | 28502 |
| 2 | 1846 |

| Combinations per candidate | candidates (16 means 16 or more) |
|---|---|
| 0 | 3064 |
| 1 | 1546 |
| 2 | 1681 |
| 3 | 1096 |
| 4 | 1161 |
| 5 | 1678 |
| 6 | 2186 |
| 7 | 1474 |
| 8 | 1211 |
| 9 | 3035 |
| 10 | 552 |
| 11 | 3709 |
| 12 | 690 |
| 13 | 806 |
| 14 | 288 |
| 15 | 303 |
| 16 | 7714 |

The mean is 9.73 combinations per candidate, the maximum 140.

## Counters

| Counter | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| assoc_store_drops_sl0 | 19 | 14 | 22 |
| assoc_store_drops_sl1 | 19 | 15 | 22 |
| combination_overflow_sl0 | 61878 | 56828 | 60782 |
| combination_overflow_sl1 | 60182 | 53692 | 59008 |
| ecc_uncorrectable | 0 | 0 | 0 |
| extra_peaks_sl0 | 48 | 24 | 54 |
| extra_peaks_sl1 | 23 | 34 | 45 |
| ghosts_dropped_sl0 | 1789 | 1647 | 1748 |
| ghosts_dropped_sl1 | 1672 | 1620 | 1729 |
| late_pair_votes_sl0 | 2546 | 2824 | 2801 |
| late_pair_votes_sl1 | 2474 | 2612 | 2624 |
| link_count | 0 | 0 | 0 |
| link_head_without_tail | 0 | 0 | 0 |
| link_parity | 0 | 0 | 0 |
| link_sync | 0 | 0 | 0 |
| link_tail_without_head | 0 | 0 | 0 |
| overflow_candidates_sl0 | 8595 | 8329 | 8426 |
| overflow_candidates_sl1 | 8502 | 8013 | 8177 |
| primitives_not_ready | 0 | 0 | 0 |
| primitives_not_sent | 15 | 12 | 16 |
| skipped_words_sl0 | 5200 | 5217 | 5561 |
| skipped_words_sl1 | 5294 | 5171 | 5147 |
| store_overflow_sl0 | 279 | 272 | 264 |
| store_overflow_sl1 | 254 | 244 | 278 |
| way_drops_sl0 | 0 | 0 | 0 |
| way_drops_sl1 | 0 | 0 | 0 |

Run times: seed 1 478 s, seed 2 488 s, seed 3 464 s.
