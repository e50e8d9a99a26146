# Bursts: skipped vote words, way drops and late pair votes

Command: `python3 model/figures.py --out runs/model all`

Commit: ec363f2

Vote path: Vote generator of one superlayer, cycle by cycle: release, pairing, hit store, jobs and word builders.

Histogram ways: Cycle model of the histogram ways of one superlayer: which vote words land and which are dropped.

Configuration: threshold 4, chi-square cut 256 u^2, pruning tolerance 48 u, match window 256 u.

Every hit of a burst is received, stored for association and paired. Vote words that would reach the histogram after their group's cutoff are skipped and counted by the vote path, and words that a way cannot write before the scan read are dropped and counted by the ways. The words skipped at least are those of the release-order bound described with the background figure.

| Burst | Superlayer | Hits | Vote words handed over | Skipped words | Skipped at least | Way drops | Late pair votes | Store overflows | Span of lane starts, crossings |
|---|---|---|---|---|---|---|---|---|---|
| full-lane | 0 | 64 | 104 | 610 | 281 | 0 | 0 | 4 | 15 |
| full-lane | 1 | 64 | 117 | 630 | 296 | 0 | 0 | 2 | 15 |
| clustered shower | 0 | 64 | 134 | 475 | 204 | 1 | 197 | 0 | 21 |
| queued | 0 | 64 | 100 | 442 | 252 | 1 | 1328 | 5 | 17 |

The full-lane burst puts 8 hits with stamps 2 apart on every lane of both superlayers from crossing 100, each starting 2 crossings after its stamp. The clustered shower fires every tube of columns 0 to 7 and 32 to 39 of superlayer 0 once within 16 crossings, and the queued burst puts 8 hits stamped within 4 crossings on every lane of superlayer 0.

## A muon through the full-lane burst

A muon at x = 28.5 cells and tan theta = 0.1, at crossing 100 plus the offset, runs beside the burst's columns and shares its lanes. Its hits are ready one crossing after their stamp and queue behind the burst's hits on their lanes.

| Offset, crossings | Four-hit tracks found | Lane start minus stamp | Skipped words |
|---|---|---|---|
| -4 | 0 of 2 | 2 to 19 | 1267 |
| 0 | 0 of 2 | 3 to 18 | 1281 |
| 4 | 0 of 2 | 2 to 14 | 1290 |
| 8 | 0 of 2 | 2 to 10 | 1298 |
| 12 | 0 of 2 | 2 to 6 | 1304 |
| 16 | 0 of 2 | 2 to 2 | 1304 |
| 20 | 0 of 2 | 2 to 2 | 1304 |
| 24 | 0 of 2 | 2 to 2 | 1300 |
| 28 | 0 of 2 | 2 to 2 | 1293 |
| 32 | 0 of 2 | 2 to 2 | 1285 |
| 36 | 0 of 2 | 2 to 2 | 1269 |
| 40 | 2 of 2 | 2 to 2 | 1257 |
| 44 | 2 of 2 | 2 to 2 | 1249 |
| 48 | 2 of 2 | 2 to 2 | 1242 |
| 52 | 2 of 2 | 2 to 2 | 1240 |
| 56 | 2 of 2 | 2 to 2 | 1240 |
| 60 | 2 of 2 | 2 to 2 | 1240 |
| 64 | 2 of 2 | 2 to 2 | 1240 |
| 68 | 2 of 2 | 2 to 2 | 1240 |
| 72 | 2 of 2 | 2 to 2 | 1240 |
| 76 | 2 of 2 | 2 to 2 | 1240 |
| 80 | 2 of 2 | 2 to 2 | 1240 |
