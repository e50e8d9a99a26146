# Design background: efficiency, ghosts, candidates and combinations

Command: `python3 model/figures.py background --hits-per-layer 1`

Commit: eddd99b with uncommitted changes

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

The run has 60000 crossings with 1523 muons and 0.990 hits per crossing and superlayer. It took 72 s.

## Right-crossing efficiency of four-hit superlayer tracks

| Tracks | Four-hit tracks | Found at the right crossing | Efficiency |
|---|---|---|---|
| all | 2397 | 2191 | 91.41 +- 0.57 % |
| t0 mod 4 = 0 | 604 | 552 | 91.39 +- 1.14 % |
| t0 mod 4 = 1 | 611 | 563 | 92.14 +- 1.09 % |
| t0 mod 4 = 2 | 597 | 538 | 90.12 +- 1.22 % |
| t0 mod 4 = 3 | 585 | 538 | 91.97 +- 1.12 % |

The target of at least 95 % is not met. A track is found when a sent primitive of its crossing holds a segment of its superlayer within 512 u of the true position.

Lost tracks by the first stage that misses them:

| Stage | Tracks |
|---|---|
| candidate, no passing combination among the first 8 | 119 |
| candidate in a neighbouring bin, span misses the slope | 37 |
| segment dropped as a ghost | 37 |
| no candidate within one bin | 12 |
| segment found, not among the two sent | 1 |

## False primitives

1550 of 2978 sent primitives hold no segment of a muon of their crossing, which is 0.0258 per crossing. Their segments, by the nearest muon within 16 crossings and 2048 u:

| Segment | Count |
|---|---|
| after a muon, 3 hits | 373 |
| after a muon, 4 hits | 4 |
| before a muon, 3 hits | 951 |
| before a muon, 4 hits | 13 |
| no muon near, 3 hits | 215 |
| no muon near, 4 hits | 4 |

## Candidates and combinations

| Candidates per voted slot | slots |
|---|---|
| 0 | 100230 |
| 1 | 14398 |
| 2 | 882 |

| Combinations per candidate | candidates (16 means 16 or more) |
|---|---|
| 0 | 1975 |
| 1 | 1035 |
| 2 | 1133 |
| 3 | 697 |
| 4 | 775 |
| 5 | 1036 |
| 6 | 1296 |
| 7 | 917 |
| 8 | 707 |
| 9 | 1738 |
| 10 | 25 |
| 11 | 2220 |
| 12 | 167 |
| 13 | 213 |
| 14 | 5 |
| 16 | 2223 |

The mean is 7.09 combinations per candidate, the maximum 18.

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
| combination_overflow_sl0 | 13814 |
| combination_overflow_sl1 | 14499 |
| ecc_uncorrectable | 0 |
| extra_peaks_sl0 | 12 |
| extra_peaks_sl1 | 17 |
| ghosts_dropped_sl0 | 1102 |
| ghosts_dropped_sl1 | 1090 |
| late_pair_votes_sl0 | 176 |
| late_pair_votes_sl1 | 244 |
| link_count | 0 |
| link_head_without_tail | 0 |
| link_parity | 0 |
| link_sync | 0 |
| link_tail_without_head | 0 |
| primitives_not_ready | 0 |
| primitives_not_sent | 4 |
| store_overflow_sl0 | 166 |
| store_overflow_sl1 | 170 |
