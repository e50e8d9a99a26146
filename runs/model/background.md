# Design background: efficiency, skipped words, ghosts, candidates and combinations

Command: `python3 model/figures.py --out runs/model all`

Commit: fa4127d

Vote path: Vote generator of one superlayer, cycle by cycle: release, pairing, hit store, jobs and word builders.

Histogram ways: Cycle model of the histogram ways of one superlayer: which vote words land and which are dropped.

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

Each seed runs 120000 crossings at the design background, with 0.992 hits per crossing and superlayer for seed 1.

## Right-crossing efficiency of four-hit superlayer tracks

| Seed | Four-hit tracks | Found | Efficiency | Slot 0 of the group | Slot 1 of the group | Release-order bound |
|---|---|---|---|---|---|---|
| 1 | 4840 | 3670 | 75.83 +- 0.62 % | 79.02 +- 0.82 % | 72.55 +- 0.91 % | 95.35 +- 0.30 % |
| 2 | 4651 | 3518 | 75.64 +- 0.63 % | 78.65 +- 0.86 % | 72.73 +- 0.92 % | 94.99 +- 0.32 % |
| 3 | 4813 | 3692 | 76.71 +- 0.61 % | 81.09 +- 0.80 % | 72.44 +- 0.90 % | 95.28 +- 0.31 % |
| all | 14304 | 10880 | 76.06 +- 0.36 % | | | 95.21 +- 0.18 % |

The target of at least 95 % on each seed is not met. A track is found when a sent primitive of its crossing holds a segment of its superlayer within 512 u of the true position.

The release-order bound runs the pair rule with hits released one per cycle in (S, lane) order from E(S) and every word of a job handed five cycles after the release of the hit that made it, with no limit on word building and no way drops. Any vote path skips at least its words (6092, 6300, 6380 on the seeds above), so its efficiency is about the most that the interface allows.

Lost tracks of all seeds by the first stage that misses them:

| Stage | Tracks |
|---|---|
| no candidate within one bin | 3050 |
| candidate in a neighbouring bin, span misses the slope | 211 |
| candidate, no passing combination among the first 8 | 140 |
| segment dropped as a ghost | 23 |

## Vote words

| Seed | Vote words | Per crossing and superlayer | Skipped | Way drops | Late pair votes |
|---|---|---|---|---|---|
| 1 | 997044 | 4.15 | 186977 | 688 | 5020 |
| 2 | 997942 | 4.16 | 188721 | 626 | 5436 |
| 3 | 999007 | 4.16 | 188118 | 652 | 5425 |

Way drops by cause: late 1966.

| Cycles from handover to the cutoff, seed 1 | words (40 means 40 or more) |
|---|---|
| 0 | 28565 |
| 1 | 34082 |
| 2 | 51201 |
| 3 | 67881 |
| 4 | 65071 |
| 5 | 60470 |
| 6 | 76329 |
| 7 | 62206 |
| 8 | 57066 |
| 9 | 64735 |
| 10 | 51855 |
| 11 | 46318 |
| 12 | 51571 |
| 13 | 40470 |
| 14 | 35453 |
| 15 | 38384 |
| 16 | 28786 |
| 17 | 24160 |
| 18 | 25447 |
| 19 | 18563 |
| 20 | 15592 |
| 21 | 15380 |
| 22 | 11272 |
| 23 | 8781 |
| 24 | 7106 |
| 25 | 4752 |
| 26 | 2934 |
| 27 | 1493 |
| 28 | 681 |
| 29 | 295 |
| 30 | 70 |
| 31 | 52 |
| 32 | 15 |
| 33 | 6 |
| 34 | 2 |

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

10660 of 18266 sent primitives hold no segment of a muon of their crossing, 0.0296 per crossing. Their segments, by the nearest muon within 16 crossings and 2048 u:

| Segment | Count |
|---|---|
| after a muon, 3 hits | 2904 |
| after a muon, 4 hits | 53 |
| before a muon, 3 hits | 6276 |
| before a muon, 4 hits | 117 |
| no muon near, 3 hits | 1385 |
| no muon near, 4 hits | 27 |

## Candidates and combinations, seed 1

| Candidates per voted slot | slots |
|---|---|
| 0 | 206853 |
| 1 | 23585 |
| 2 | 730 |

| Combinations per candidate | candidates (16 means 16 or more) |
|---|---|
| 0 | 2308 |
| 1 | 1107 |
| 2 | 1260 |
| 3 | 869 |
| 4 | 904 |
| 5 | 1328 |
| 6 | 1642 |
| 7 | 1212 |
| 8 | 962 |
| 9 | 2260 |
| 10 | 421 |
| 11 | 2914 |
| 12 | 535 |
| 13 | 653 |
| 14 | 214 |
| 15 | 240 |
| 16 | 6216 |

The mean is 9.86 combinations per candidate, the maximum 120.

## Counters

| Counter | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| assoc_store_drops_sl0 | 19 | 14 | 22 |
| assoc_store_drops_sl1 | 19 | 15 | 22 |
| combination_overflow_sl0 | 49377 | 45094 | 47422 |
| combination_overflow_sl1 | 47454 | 43024 | 48141 |
| ecc_uncorrectable | 0 | 0 | 0 |
| extra_peaks_sl0 | 5 | 4 | 8 |
| extra_peaks_sl1 | 1 | 10 | 7 |
| ghosts_dropped_sl0 | 1337 | 1263 | 1318 |
| ghosts_dropped_sl1 | 1253 | 1259 | 1345 |
| late_pair_votes_sl0 | 2546 | 2824 | 2801 |
| late_pair_votes_sl1 | 2474 | 2612 | 2624 |
| link_count | 0 | 0 | 0 |
| link_head_without_tail | 0 | 0 | 0 |
| link_parity | 0 | 0 | 0 |
| link_sync | 0 | 0 | 0 |
| link_tail_without_head | 0 | 0 | 0 |
| overflow_candidates_sl0 | 6770 | 6449 | 6586 |
| overflow_candidates_sl1 | 6683 | 6358 | 6640 |
| primitives_not_ready | 0 | 0 | 0 |
| primitives_not_sent | 4 | 3 | 3 |
| skipped_words_sl0 | 94841 | 96757 | 96920 |
| skipped_words_sl1 | 92136 | 91964 | 91198 |
| store_overflow_sl0 | 279 | 272 | 264 |
| store_overflow_sl1 | 254 | 244 | 278 |
| way_drops_sl0 | 361 | 333 | 304 |
| way_drops_sl1 | 327 | 293 | 348 |

Run times: seed 1 172 s, seed 2 174 s, seed 3 177 s.
