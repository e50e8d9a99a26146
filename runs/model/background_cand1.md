# Design background: efficiency, ghosts, candidates and combinations

Command: `python3 model/figures.py background --cand-per-slot 1`

Commit: eddd99b with uncommitted changes

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

The run has 60000 crossings with 1523 muons and 0.990 hits per crossing and superlayer. It took 71 s.

## Right-crossing efficiency of four-hit superlayer tracks

| Tracks | Four-hit tracks | Found at the right crossing | Efficiency |
|---|---|---|---|
| all | 2397 | 2182 | 91.03 +- 0.58 % |
| t0 mod 4 = 0 | 604 | 551 | 91.23 +- 1.15 % |
| t0 mod 4 = 1 | 611 | 552 | 90.34 +- 1.19 % |
| t0 mod 4 = 2 | 597 | 545 | 91.29 +- 1.15 % |
| t0 mod 4 = 3 | 585 | 534 | 91.28 +- 1.17 % |

The target of at least 95 % is not met. A track is found when a sent primitive of its crossing holds a segment of its superlayer within 512 u of the true position.

Lost tracks by the first stage that misses them:

| Stage | Tracks |
|---|---|
| no candidate within one bin | 125 |
| candidate, no passing combination among the first 8 | 47 |
| candidate in a neighbouring bin, span misses the slope | 40 |
| segment dropped as a ghost | 3 |

## False primitives

1573 of 2973 sent primitives hold no segment of a muon of their crossing, which is 0.0262 per crossing. Their segments, by the nearest muon within 16 crossings and 2048 u:

| Segment | Count |
|---|---|
| after a muon, 3 hits | 443 |
| after a muon, 4 hits | 6 |
| before a muon, 3 hits | 898 |
| before a muon, 4 hits | 15 |
| no muon near, 3 hits | 217 |
| no muon near, 4 hits | 4 |

## Candidates and combinations

| Candidates per voted slot | slots |
|---|---|
| 0 | 100230 |
| 1 | 15280 |

| Combinations per candidate | candidates (16 means 16 or more) |
|---|---|
| 0 | 1668 |
| 1 | 733 |
| 2 | 727 |
| 3 | 511 |
| 4 | 530 |
| 5 | 853 |
| 6 | 1041 |
| 7 | 746 |
| 8 | 549 |
| 9 | 1561 |
| 10 | 215 |
| 11 | 1731 |
| 12 | 292 |
| 13 | 353 |
| 14 | 118 |
| 15 | 124 |
| 16 | 3528 |

The mean is 9.52 combinations per candidate, the maximum 140.

## Votes

| Words per paired hit | hits (20 means 20 or more) |
|---|---|
| 1 | 4634 |
| 2 | 10430 |
| 3 | 11420 |
| 4 | 16995 |
| 5 | 12747 |
| 6 | 12193 |
| 7 | 2303 |
| 8 | 5802 |
| 9 | 658 |
| 10 | 3721 |
| 11 | 379 |
| 12 | 2192 |
| 13 | 30 |
| 14 | 58 |

The mean is 4.81 words per paired hit, the maximum 14.

| Vote expansions per paired hit | hits |
|---|---|
| 1 | 57643 |
| 2 | 25158 |
| 3 | 752 |
| 4 | 9 |

The largest way queue in the queue model is 7 words, the longest wait 13 cycles, and 0 vote words are served after their group's scan has started.

| Lane start minus stamp, crossings | hits |
|---|---|
| 1 | 30385 |
| 2 | 35942 |
| 3 | 41026 |
| 4 | 7868 |
| 5 | 2477 |
| 6 | 837 |
| 7 | 214 |
| 8 | 59 |
| 9 | 23 |
| 10 | 8 |
| 12 | 2 |
| 14 | 1 |

1144 of 118842 hits start more than 5 crossings after their stamp, because two or more hits were queued ahead of them. Only such hits can lose votes to the deadline, and they cause every late pair vote below.

## Counters

| Counter | Value |
|---|---|
| combination_overflow_sl0 | 27315 |
| combination_overflow_sl1 | 28781 |
| ecc_uncorrectable | 0 |
| extra_peaks_sl0 | 484 |
| extra_peaks_sl1 | 427 |
| ghosts_dropped_sl0 | 1008 |
| ghosts_dropped_sl1 | 969 |
| late_pair_votes_sl0 | 176 |
| late_pair_votes_sl1 | 244 |
| link_count | 0 |
| link_head_without_tail | 0 |
| link_parity | 0 |
| link_sync | 0 |
| link_tail_without_head | 0 |
| primitives_not_ready | 0 |
| primitives_not_sent | 0 |
| store_overflow_sl0 | 166 |
| store_overflow_sl1 | 170 |
