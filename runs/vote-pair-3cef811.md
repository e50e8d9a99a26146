# Vote generator outside the pick and builders, 71ac0dd to 3cef811

The store and pairing (`vote_pair`), the event counters, the lookup
syndromes and the table were synthesised within `vote_gen` with
`synth_ecp5 -noflatten` (the sources and `read_slang` arguments of
`flow/synth.sh vote_gen OUT -GSL=0`), and `vote_pair` alone with
`flow/synth.sh vote_pair OUT`. `vote_pair` was placed alone with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
      --json OUT/vote_pair.json --placer static --seed 1 \
      --pre-pack flow/ooc_clocks.py --report r1.json --log r1.log

## Cause

In `vote_pair` the LUTs went to a few wide structures. Each of the 32
places had two 12-bit differences and five small compares, and synthesis
built a carry chain for each compare, which gave 1,055 CCU2C. The open
crossings were 32 bits per place in distributed RAM, each with a 32-bit
read-modify-write, and the fetch buffer copied them and multiplexed 32 bits
of crossings, 12 of stamp and 5 of fine time out of 32 places. Writing the
forwarded hit's stamp and fine time into the buffer took a 17-bit
multiplexer per place. The window ring took about 10 LUTs per bit.

`vote_evt` kept a 12-bit saturating counter for every bit, although four
events come at most once a cycle and never wait. The kept four-input terms of
`vote_syndrome` led ABC to map the row XORs into wide-function multiplexers,
367 LUT4 per unit where the plain XOR takes 194.

## Fix

- A window spans at most 16 crossings, so the open crossings are stored
  folded to 16 bits (`t0 mod 16`). The window intersections, the own union
  and the buffer's gains are folded too, and a folded set is unfolded by
  ANDing it with the window it lies in, which is exact.
- The windows are read and intersected in the read stage. The place of the
  hit ahead takes the window of the hit ahead.
- The place tests' 5-bit compares are plain logic. The partner test
  `|T_A - T_B| <= 15` is `S_B - T_A` in a range found at the pop from the
  delay, so only the live test keeps a 12-bit difference.
- The buffer keeps the distance `S_B - T_A` instead of the stamp, and the
  forwarded place's fine time and distance beside the places.
- The first place of a newly loaded buffer is chosen over the 16 banks.
- Single events are delayed by registers, and the lookup syndromes are
  plain XORs.

A change of the write-back check bits of `vote_table` (stored check bits
with the syndrome added instead of an encoder) saved nothing in synthesis
and was left out.

## Results

LUT4-equivalents are LUT4 + 2 per CCU2C + 2 per DPR16X4, `-noflatten` in
`vote_gen`. `vote_pair` includes its distributed RAM.

| Module | 71ac0dd | 3cef811 |
|---|---|---|
| `vote_pair` | 9,640 (6,090 LUT4, 1,055 CCU2C, 720 DPR) | 7,658 (5,716 LUT4, 379 CCU2C, 592 DPR) |
| `vote_table` | 1,393 | 1,393 |
| `vote_syndrome`, two | 734 | 388 |
| `vote_evt` | 392 | 160 |
| `vote_gen`'s own logic | 2,013 | 2,013 |
| These parts | 14,172 | 11,612 |
| `vote_gen` in all, `-noflatten` | 40,131 | 37,906 |
| `vote_pair` alone, `flow/synth.sh` | 9,677 | 7,608 |
| `vote_pair` alone, Fmax seed 1 | 81.83 MHz | 84.65 MHz |
| `vote_pair` alone, Fmax seed 2 | | 83.54 MHz |

`vote_select` came out 335 LUT4 larger in the second run although its
source did not change, so 2,225 of the unit's 2,560 are these parts' own.

The worst path of `vote_pair` alone at 71ac0dd ran from the pair stage's
row register through the open-crossing read, the new-crossing test and the
lowest-bit choice into `first`:

    clk-to-q  0.40  0.40 Source row_..._TRELLIS_FF_Q.Q
    ...
    setup     0.00 12.22 Source remain_next_..._TRELLIS_FF_Q.M
    2.71 ns logic, 9.51 ns routing

At 3cef811 the same path takes 11.83 ns (2.23 ns logic, 9.59 ns routing,
seen before the partner fix), and the worst is the read stage's window,
from the cut register through the window ring into the 32 intersections:

    clk-to-q  0.40  0.40 Source cut_TRELLIS_FF_Q_2.Q
    routing   1.90  2.30 Net cut[0] (93,48) -> (63,43)
    ...
    setup     0.00 11.81 Source w_joint_TRELLIS_FF_Q_148.DI
    3.08 ns logic, 8.74 ns routing

On seed 2 the open-crossing path is the worst, 11.97 ns with 9.74 ns of
routing.

## Checks

- A lockstep bench (kept in the build folder) runs `vote_gen` beside a
  renamed copy of 71ac0dd on random lanes, table writes, read backs, error
  injections and resets, and compares every port, table write and place
  data in every cycle. It passed 400,000 and 300,000 cycles (266,606 and
  164,171 hits, 119,297 and 127,240 words, 6 and 7 resets), and it failed on
  a planted difference in the forwarded place. That run still had the
  `vote_table` change and the forwarded live test before a refactor into a
  named term, both as described above.
- A second bench does the same for `vote_pair` alone under the unit's
  hand-shake. It passed 1,000,000 cycles on three seeds (about 205,000
  hand-outs each) at 3cef811 and failed on a planted off-by-one in the
  partner range. It found the partner range first applied to the own cell.
- `tb/unit/vote/run.sh`, all twelve cases at 3cef811: pass, planted
  difference caught.
- `tb/core/run.sh`: single_muon, review_noise_pair, muons_noise, full_lanes,
  track_five_hits and selftest pass.
- `tb/top/run.sh`: single_muon, muons_noise, track_five_hits,
  enable_noise_muon, ecc_single, ecc_double and ecc_single_muon pass.
- `make lint`: pass.

The core and top runs used the sources before the same refactor.

## Not run

- `vote_gen` was not placed. Its worst paths are in the pick and the
  builders, which change elsewhere.
- `vote_pair` alone still misses 107 MHz.
- The remaining core and top cases of `tests/suites.txt` were not run.
