# Design background: efficiency, skipped words, ghosts, candidates and combinations

Command: `python3 model/figures.py --out runs/model all`

Commit: ec363f2

Vote path: Vote generator of one superlayer, cycle by cycle: release, pairing, hit store, jobs and word builders.

Histogram ways: Cycle model of the histogram ways of one superlayer: which vote words land and which are dropped.

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

Each seed runs 120000 crossings at the design background, with 0.992 hits per crossing and superlayer for seed 1.

## Right-crossing efficiency of four-hit superlayer tracks

| Seed | Four-hit tracks | Found | Efficiency | Slot 0 of the group | Slot 1 of the group | Release-order bound |
|---|---|---|---|---|---|---|
| 1 | 4840 | 3547 | 73.29 +- 0.64 % | 77.63 +- 0.84 % | 68.83 +- 0.95 % | 95.35 +- 0.30 % |
| 2 | 4651 | 3412 | 73.36 +- 0.65 % | 77.52 +- 0.87 % | 69.34 +- 0.95 % | 94.99 +- 0.32 % |
| 3 | 4813 | 3542 | 73.59 +- 0.64 % | 77.77 +- 0.85 % | 69.52 +- 0.93 % | 95.28 +- 0.31 % |
| all | 14304 | 10501 | 73.41 +- 0.37 % | | | 95.21 +- 0.18 % |

The target of at least 95 % on each seed is not met. A track is found when a sent primitive of its crossing holds a segment of its superlayer within 512 u of the true position.

The release-order bound runs the pair rule with hits released one per cycle in (S, lane) order from E(S) and every word of a job handed five cycles after the release of the hit that made it, with no limit on word building and no way drops. Any vote path skips at least its words (6092, 6300, 6380 on the seeds above), so its efficiency is about the most that the interface allows.

Lost tracks of all seeds by the first stage that misses them:

| Stage | Tracks |
|---|---|
| no candidate within one bin | 3452 |
| candidate in a neighbouring bin, span misses the slope | 195 |
| candidate, no passing combination among the first 8 | 133 |
| segment dropped as a ghost | 23 |

## Vote words

| Seed | Vote words | Per crossing and superlayer | Skipped | Way drops | Late pair votes |
|---|---|---|---|---|---|
| 1 | 993123 | 4.14 | 189938 | 679 | 5020 |
| 2 | 994077 | 4.14 | 191668 | 604 | 5436 |
| 3 | 995533 | 4.15 | 190591 | 601 | 5425 |

Way drops by cause: late 1884.

| Cycles from handover to the cutoff, seed 1 | words (40 means 40 or more) |
|---|---|
| 0 | 31035 |
| 1 | 36082 |
| 2 | 53359 |
| 3 | 71171 |
| 4 | 65102 |
| 5 | 60595 |
| 6 | 77243 |
| 7 | 61161 |
| 8 | 56241 |
| 9 | 64838 |
| 10 | 50838 |
| 11 | 45050 |
| 12 | 51409 |
| 13 | 39175 |
| 14 | 34074 |
| 15 | 37667 |
| 16 | 27622 |
| 17 | 22904 |
| 18 | 24852 |
| 19 | 17784 |
| 20 | 14708 |
| 21 | 14732 |
| 22 | 10709 |
| 23 | 8135 |
| 24 | 6789 |
| 25 | 4392 |
| 26 | 2779 |
| 27 | 1473 |
| 28 | 709 |
| 29 | 323 |
| 30 | 102 |
| 31 | 46 |
| 32 | 16 |
| 33 | 8 |

The smallest lead before the cutoff over all seeds is 0 cycles.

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

10438 of 17881 sent primitives hold no segment of a muon of their crossing, 0.0290 per crossing. Their segments, by the nearest muon within 16 crossings and 2048 u:

| Segment | Count |
|---|---|
| after a muon, 3 hits | 3017 |
| after a muon, 4 hits | 49 |
| before a muon, 3 hits | 5981 |
| before a muon, 4 hits | 118 |
| no muon near, 3 hits | 1338 |
| no muon near, 4 hits | 29 |

## Candidates and combinations, seed 1

| Candidates per voted slot | slots |
|---|---|
| 0 | 207100 |
| 1 | 23257 |
| 2 | 656 |

| Combinations per candidate | candidates (16 means 16 or more) |
|---|---|
| 0 | 2344 |
| 1 | 1105 |
| 2 | 1247 |
| 3 | 858 |
| 4 | 882 |
| 5 | 1302 |
| 6 | 1614 |
| 7 | 1217 |
| 8 | 906 |
| 9 | 2214 |
| 10 | 408 |
| 11 | 2894 |
| 12 | 522 |
| 13 | 620 |
| 14 | 202 |
| 15 | 226 |
| 16 | 6008 |

The mean is 9.78 combinations per candidate, the maximum 140.

## Counters

| Counter | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| assoc_store_drops_sl0 | 19 | 14 | 22 |
| assoc_store_drops_sl1 | 19 | 15 | 22 |
| combination_overflow_sl0 | 47556 | 43183 | 45844 |
| combination_overflow_sl1 | 46416 | 41584 | 46339 |
| ecc_uncorrectable | 0 | 0 | 0 |
| extra_peaks_sl0 | 4 | 3 | 9 |
| extra_peaks_sl1 | 1 | 10 | 8 |
| ghosts_dropped_sl0 | 1319 | 1228 | 1264 |
| ghosts_dropped_sl1 | 1216 | 1244 | 1308 |
| late_pair_votes_sl0 | 2546 | 2824 | 2801 |
| late_pair_votes_sl1 | 2474 | 2612 | 2624 |
| link_count | 0 | 0 | 0 |
| link_head_without_tail | 0 | 0 | 0 |
| link_parity | 0 | 0 | 0 |
| link_sync | 0 | 0 | 0 |
| link_tail_without_head | 0 | 0 | 0 |
| overflow_candidates_sl0 | 6576 | 6249 | 6394 |
| overflow_candidates_sl1 | 6518 | 6224 | 6423 |
| primitives_not_ready | 0 | 0 | 0 |
| primitives_not_sent | 3 | 3 | 4 |
| skipped_words_sl0 | 96023 | 98076 | 98420 |
| skipped_words_sl1 | 93915 | 93592 | 92171 |
| store_overflow_sl0 | 279 | 272 | 264 |
| store_overflow_sl1 | 254 | 244 | 278 |
| way_drops_sl0 | 355 | 304 | 310 |
| way_drops_sl1 | 324 | 300 | 291 |

Run times: seed 1 411 s, seed 2 434 s, seed 3 419 s.
