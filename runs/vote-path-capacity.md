# Capacity of the vote path, and the hit table that replaced the four builders

The vote path of the first data-path revision kept 73.29, 73.36 and 73.59 %
of four-hit tracks at the design background on seeds 1 to 3
(`runs/model/background.md` at ec363f2), against the required 95 %. Its four
builders each walked one hit's job, a hit with partners waited in the pair
stage for an empty fetch buffer, and the histogram took four words per cycle
into a queue per port and way, with one cutoff for a whole group at s - 3.
Instrumenting the model on 4,000 crossings showed where the words went: only
1,522 of 4,033 hits of superlayer 0 were released in their release cycle, up
to 20 cycles late behind pair-stage holds, and nearly every skipped word was
the first step of a job that had waited for a builder.

A faster scheduler was not enough. `model/vote_path_study.py` hands every
word of the pair rule to an ideal scheduler that can issue it six cycles
after its hit's release, and each cycle issues the pending words with the
earliest scan read, one per way and only into ways that do not read in that
cycle. With four ports it keeps about 93 %. The four hits of a muon are
released within a few crossings and carry 30 to 40 words, and their words for
crossings before t0 are the most urgent ones, so the burst that decides a
muon is the muon itself. Five or six ports reach the pair rule's figure
within half a point.

Command: `python3 model/vote_path_study.py --seeds 1 2` (30,000 crossings
each), at 1cb6c63 plus the study script.

| Vote path | Ports | Seed | Four-hit tracks found | Efficiency | Skipped words |
|---|---|---|---|---|---|
| pair rule, no word skipped | - | 1 | 1150 of 1197 | 96.07 % | 0 |
| hit table (as built) | 8 | 1 | 1144 of 1197 | 95.57 % | 2572 |
| ideal | 4 | 1 | 1111 of 1197 | 92.82 % | 3051 |
| ideal | 5 | 1 | 1143 of 1197 | 95.49 % | 677 |
| ideal | 6 | 1 | 1147 of 1197 | 95.82 % | 479 |
| pair rule, no word skipped | - | 2 | 1088 of 1132 | 96.11 % | 0 |
| hit table (as built) | 8 | 2 | 1083 of 1132 | 95.67 % | 2477 |
| ideal | 4 | 2 | 1059 of 1132 | 93.55 % | 3019 |
| ideal | 5 | 2 | 1082 of 1132 | 95.58 % | 670 |
| ideal | 6 | 2 | 1083 of 1132 | 95.67 % | 499 |

## The change

- The histogram lost its vote queues. In every cycle one half of the ways
  reads and the other half is free, and port p of the vote generator carries
  the words of ways p and p + 8, so eight words can go in per cycle. A word is
  issued into its way in the cycle it arrives, before its own scan read
  `R = s + pg[2:1]`, which replaces the cutoff of s - 3 for the whole group.
- The vote generator keeps release, pairing and the store. The own job of a
  hit enters a table of 16 places one cycle after the pair stage, a widening
  enters a table of 16 more places two cycles after its table read, and each
  cycle every free way takes, among the oldest pending group of every place,
  the first word in order: urgent (read within 4 cycles of the issue) first,
  then the lower place. A hit with partners waits in the pair stage only until
  the fetch buffer is empty at the end of the cycle.

During this work one model run dropped widenings: a hit without partners
left the pair stage while the fetch buffer still held the previous hit's
widenings and overwrote it, which cost about 1.7 points (92.5 to 93.4 % on the
three seeds). The buffer now appends.

Variants run on the same model before the table size was fixed (120,000
crossings, seeds 1 to 3): 8 + 8 places with the two oldest groups offered
95.31, 95.25 and 95.39 %; 12 + 12 places with two groups 95.76, 95.57 and
95.62 %; 16 + 16 places with the oldest group only, as built, 95.62, 95.42 and
95.47 %. Each cycle between release and issue costs about 0.3 points, so the
first own word is issued six cycles after the release and a widening's eight.

Smaller tables with the oldest group only were run again at 71ac0dd, when the
size of the vote generator was reviewed, with `N_OWN` and `N_WIDEN` changed in
a copy of the model: 12 + 12 places keep 95.50, 95.31 and 95.47 %, and 8 + 8
places 94.52, 94.43 and 94.18 %. The table stays at 16 + 16, because 12 + 12
leaves 0.31 points on seed 2 for every later change of the schedule.
A pick that drops the urgent class and takes the words in place order alone
keeps 94.21, 93.79 and 94.27 % with 16 + 16 places, so the urgent class
stays.

## Result

`runs/model/background.md`: 95.62, 95.42 and 95.47 % on seeds 1 to 3, against
96.28, 96.00 and 96.07 % for the pair rule with no word skipped; about 5,250
skipped words per superlayer and 120,000 crossings (0.9 % of the words,
against about 95,000 before). In `runs/model/bursts.md` a muon beside the
full-lane burst is found from 20 crossings after the burst starts, where it was
lost up to 80.

## Not checked here

These are model figures. The RTL of the vote generator and the histogram must
reproduce the model word for word for them to hold, and its timing and size
are recorded with the units.
