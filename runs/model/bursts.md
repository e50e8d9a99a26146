# Bursts: skipped vote words and late pair votes

Command: `python3 model/figures.py --out runs/model all`

Commit: 6354b4e

Vote path: Vote path with a hit table and one word port per pair of ways, cycle by cycle.

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

Every hit of a burst is received, stored for association and paired. Vote words that cannot be issued into their way before its scan read are skipped and counted by the vote path.

| Burst | Superlayer | Hits | Vote words issued | Skipped words | Late pair votes | Store overflows | Span of lane starts, crossings |
|---|---|---|---|---|---|---|---|
| full-lane | 0 | 64 | 252 | 451 | 0 | 4 | 15 |
| full-lane | 1 | 64 | 317 | 406 | 0 | 2 | 15 |
| clustered shower | 0 | 64 | 322 | 272 | 197 | 0 | 21 |
| queued | 0 | 64 | 222 | 312 | 1328 | 5 | 17 |

The full-lane burst puts 8 hits with stamps 2 apart on every lane of both superlayers from crossing 100, each starting 2 crossings after its stamp. The clustered shower fires every tube of columns 0 to 7 and 32 to 39 of superlayer 0 once within 16 crossings, and the queued burst puts 8 hits stamped within 4 crossings on every lane of superlayer 0.

## A muon through the full-lane burst

A muon at x = 28.5 cells and tan theta = 0.1, at crossing 100 plus the offset, runs beside the burst's columns and shares its lanes. Its hits are ready one crossing after their stamp and queue behind the burst's hits on their lanes.

| Offset, crossings | Four-hit tracks found | Lane start minus stamp | Skipped words |
|---|---|---|---|
| -4 | 0 of 2 | 2 to 19 | 884 |
| 0 | 0 of 2 | 3 to 18 | 898 |
| 4 | 0 of 2 | 2 to 14 | 907 |
| 8 | 0 of 2 | 2 to 10 | 911 |
| 12 | 0 of 2 | 2 to 6 | 909 |
| 16 | 0 of 2 | 2 to 2 | 900 |
| 20 | 1 of 2 | 2 to 2 | 887 |
| 24 | 2 of 2 | 2 to 2 | 875 |
| 28 | 2 of 2 | 2 to 2 | 867 |
| 32 | 2 of 2 | 2 to 2 | 860 |
| 36 | 2 of 2 | 2 to 2 | 857 |
| 40 | 2 of 2 | 2 to 2 | 857 |
| 44 | 2 of 2 | 2 to 2 | 857 |
| 48 | 2 of 2 | 2 to 2 | 857 |
| 52 | 2 of 2 | 2 to 2 | 857 |
| 56 | 2 of 2 | 2 to 2 | 857 |
| 60 | 2 of 2 | 2 to 2 | 857 |
| 64 | 2 of 2 | 2 to 2 | 857 |
| 68 | 2 of 2 | 2 to 2 | 857 |
| 72 | 2 of 2 | 2 to 2 | 857 |
| 76 | 2 of 2 | 2 to 2 | 857 |
| 80 | 2 of 2 | 2 to 2 | 857 |
