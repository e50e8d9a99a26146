# Word builders, 71ac0dd to 21c6926

Each builder was timed alone inside a wrapper that registers all its inputs,
so that the path from the pick registers through the place copies is seen,
with `flow/synth.sh`-equivalent synthesis and the command of `flow/ooc.sh`
(`clk` at 107 MHz, 9.35 ns).

## Cause

At 71ac0dd the builder read the whole place with its 112-bit entry, indexed
the 32-way bus of offered groups with the place number, subtracted twice the
group from the slot base, and compared the result with the 16 move points.
Synthesis turned the subtraction and the compares into carry chains in series
with the range arithmetic. The worst path of the unit ran from the pick's
winner register through the copy, the compares, the mask and its non-zero test
into `vote_valid` (45 cells, 38.3 MHz on seed 1), and the builder alone took
17.5 ns, 10.7 ns of it routing:

    routing  3.20  3.59 Net sel_place[6]              (in vote_gen, seed 1)
    ...  pg_LUT4_Z_D_..._CCU2C_COUT ... mem.0.1_DO_3_..._CCU2C_A1 ...
    6.78 ns logic, 10.71 ns routing                   (alone, seed 1)

## Fix

- At the write each move point m becomes the slot at which its end moves,
  `max(0, (even ? 17 : 16) - m)`, and the copy keeps these 16 slot limits,
  the pair offsets, the bin and way fields and the slots to vote, which are
  cleared for an uncorrectable entry. The entry itself is not copied.
- The copies are written one cycle after the table place, from registered
  records. A place is picked from the cycle after its write and read by the
  builders one cycle later, and is never written while picked.
- The compares of the winner's group with the limits are split at bit 2 of
  the group and read constant tables, so that no carry chain lies in the
  path. The columns inside each end, the reach and the bin placement are
  small constant tables too.
- `vote_select` gives the slot group of each port's winner (`sel_group`), so
  the builder no longer indexes a 32-way bus.

## Results

| Builder alone | 71ac0dd | 21c6926 |
|---|---|---|
| Fmax, seed 1 | 57.16 MHz | 111.8 MHz |
| LUT4, CCU2C, DPR16X4 | 1,053, 118, 74 | 837, 3, 76 |
| LUT4-equivalents | 1,437 | 995 |

A second version (dd0ea1c, not merged) expanded the reach of every slot,
slope bin and column at the write (204 bits per place) with a flag per word
that it has a bin set, so that the builder only selects and places bits. It
reached 139.80, 136.33 and 149.39 MHz alone on seeds 1 to 3 at 822
LUT4-equivalents per builder with its copies, but the expansion took about
1,900 LUT4 on each of the two write paths and made the unit 5,636
LUT4-equivalents larger. Because the pick limits the unit far below either
builder, the smaller version was kept.

## Checks

- Unit suites `unit-vote` and `unit-vote-burst` pass, and the planted
  difference is caught.
- A lockstep bench, kept out of the repository, ran the builder with the
  write-side record beside the 71ac0dd builder on random places, groups and
  picks on the port's own ways and matched every valid word. It was run on
  the second version for 1,000,000 cycles and reported a mismatch when one
  stored bit of every 5,000th write was flipped. On 21c6926 only the unit
  suites were run before the merge.

Not run on 21c6926 alone: the core and top-level cases and the worst builder
path inside the unit; the merged unit's figures are in
`runs/vote-gen-timing-a849741.md`.
