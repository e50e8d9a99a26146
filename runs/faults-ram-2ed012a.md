# RAM upsets at 2ed012a

`make faults` now flips bits of the distributed RAMs built from `ram_lut`,
beside the triplicated and plain registers. We ran it on 2ed012a, where the
vote generator's hit store and place copies are single `ram_lut` instances
without check code, and the association store, the `seg_delay` lines and the
frame FIFO are plain arrays without a hook. The build took 12.5 minutes with
3 jobs, and the 271 runs took 36.5 minutes with `JOBS=3` on a shared host.

```
464 registers (164 plain) in 66 classes, 256 RAMs in 5 classes, 271 runs planned
...
219 of 226 register upsets passed (26 flagged in a register, 1 as a reset of their domain), 38 of 40 RAM upsets and 0 of 3 directed RAM upsets passed, 2 of 2 negative checks held
```

The fault build of 5a494ef, without the RAM list and the census, took 8.9
minutes at a load of about 6 on the host, against 12.5 minutes for 2ed012a
earlier beside other builds. Verilator wrote 179.1 MB of C++ for 5a494ef and
181.6 MB for 2ed012a, so most of that difference is the load. The merged tree
with 1,095 RAMs took 16.3 minutes.

## What was injected

Each RAM class took 8 upsets in different bits. The census runs of
`five_muons` (lines 20 to 300) and `muons_noise` (lines 16 to 260) listed 660
and 6,297 RAM writes, and each upset was timed just ahead of one of them. Every
RAM upset showed in `fault_apart`, so none failed on the watch.

| Class | Bits x words | Instances | Upsets | Passed |
|---|---|---|---|---|
| `g_sl.u_vote.u_pair.g_bank.u_ctrl` | 3 x 16 | 32 | 8 | 8 |
| `g_sl.u_vote.u_pair.g_bank.g_slot.u_data` | 22 x 16 | 64 | 8 | 7 |
| `g_sl.u_vote.u_pair.g_bank.g_slot.u_ring` | 32 x 16 | 64 | 8 | 8 |
| `g_sl.u_vote.u_pair.g_bank.g_slot.u_open` | 16 x 16 | 64 | 8 | 8 |
| `g_sl.u_vote.g_build.u_build.g_bank.u_places` | 149 x 16 | 32 | 8 | 7 |

The directed upsets are armed at the start of the first stimulus line of
`enable_muon_sl0`, whose only traffic is one clean muon of superlayer 0 with
t0 3172 (0xc64). Its frame at 0xc94 carries the primitive word `5a7a683300`.

| Name | RAM | Bit | Word that took it |
|---|---|---|---|
| `place_group` | `g_sl[0].u_vote.g_build[0].u_build.g_bank[0].u_places` | 147, group bit 4 | word 0 (own place 0) at 478,562,500 ps, the muon's first job, group 45 to 61 in builder 0 only |
| `hit_stamp` | `g_sl[0].u_vote.u_pair.g_bank[15].g_slot[0].u_data` | 21, stamp bit 11 | word 4 at 478,462,500 ps, the first stored hit (layer 3, column 19) |
| `assoc_fine` | `g_sl[0].u_seg.u_assoc.g_layer[3].g_bank[3].g_place[0]` | 6, fine bit 2 | word 4 at 478,525,000 ps, the same hit in the association store |

## Failures at 2ed012a

The register upsets failed in the same seven runs as at aad2bff (clock-monitor
lock synchroniser 4, voted control reset, voted right-link reset, SPI chip
select), with the same lines.

Two sampled RAM upsets failed. Run 240 flipped stamp bit 10 of a stored hit
of superlayer 1 in `five_muons`, and the second muon's primitive changed:

```
FAIL five_muons: crossing 294: got 26445a7a6f99000000000000, expected 2644fa68879a000000000000
```

Run 227 flipped group bit 1 of a widening place in builder 2's copy. Its word
took the way of another bank, and the histogram bank's assertion stopped the
simulation, which the summary counts as a failure without a verdict:

```
UPSET tb_top.tb_top.u_dut.g_sl[0].u_vote.g_build[2].u_build.g_bank[1].u_places bit 144 of word 0 written at 604462500 ps
[604525000] %Error: hist_bank.sv:102: Assertion failed in tb_top.tb_top.u_dut.g_sl[0].u_hist.g_bank[2].u_bank: bank 2: word for way 14 on the port of another bank
```

The three directed upsets failed. `place_group` sent builder 0's words 32
crossings late, and `hit_stamp` made the first hit dead for its three
partners. Both lost the primitive:

```
FAIL directed 267 place_group ... bit 147 at 478000000 ps in enable_muon_sl0: crossing c94: got c64000000000000000000000, expected c6445a7a6833000000000000
FAIL directed 268 hit_stamp ... bit 21 at 478000000 ps in enable_muon_sl0: crossing c94: got c64000000000000000000000, expected c6445a7a6833000000000000
FAIL directed 269 assoc_fine g_sl[0].u_seg.u_assoc.g_layer[3].g_bank[3].g_place[0] bit 6 at 478000000 ps in enable_muon_sl0: no ram_lut at or below g_sl[0].u_seg.u_assoc.g_layer[3].g_bank[3].g_place[0]
```

To see what `assoc_fine` does to the unprotected store, we rebuilt the fault
model from a scratch copy in which the record memory of `seg_assoc` is a
`ram_lut` (`u_record`) and nothing else changed. The case passes there
without an upset, and the upset moves the primitive. Stamp bits 11 and 0 of the
same record turn it into a three-hit primitive:

| Bit of the record | Frame at 0xc94 |
|---|---|
| none | `c6445a7a6833000000000000`, pass |
| 6 (fine bit 2) | `c6445a7a7035000000000000` |
| 20 (stamp bit 11) | `c644527a6033000000000000` |
| 9 (stamp bit 0) | `c644527a6033000000000000` |

Both negative checks held:

```
PASS negative 226 ctrl_top/ctrl_proc.u_count copies 3 bit 4 in idle: case gave FAIL: crossing 169: frame 149000000000000000000000 carries crossing 149, expected 139
PASS negative 270 g_sl.u_vote.g_build.u_build.g_bank.u_places copies 1 bit 0 in idle: case gave FAIL: upset in tb_top.tb_top.u_dut.g_sl[0].u_vote.g_build[0].u_build.g_bank[0].u_places never reached its RAM, no write after +fault_ps
```

## With the RAMs protected

We fetched the protected RTL into scratch branches of this clone and merged it
into a scratch worktree of 2ed012a without committing: the vote generator's
store and place copies as `ram_lut_tmr` (2f4e8e1), then the segment finder's
stores and delay lines and the frame FIFO with SECDED or voted copies
(f66f4ab, one conflict in the source list of `tb/core/run.sh`, where we took
the segment finder's list). Only the RAM rows of the plan ran
(`ROLES="ram directed negative_ram"`). The directed lines were not changed,
and each resolved to copy 0 of its `ram_lut_tmr`.

| Tree | RAMs, classes | Build | RAM upsets | Directed | RAM negative |
|---|---|---|---|---|---|
| 2ed012a | 256, 5 | 12.5 min | 38 of 40 | 0 of 3 | held |
| 2ed012a + 2f4e8e1 | 768, 5 | 13.7 min | 40 of 40 | 2 of 3 | held |
| 2ed012a + 2f4e8e1 + f66f4ab | 1,095, 13 | 16.3 min | 104 of 104 | 3 of 3 | held |

With the vote generator alone protected, `assoc_fine` still failed because
the association store had no `ram_lut`. On the full merge:

```
PASS directed 331 place_group ...g_build[0].u_build.g_bank[0].u_places.g_copy[0].u_ram bit 147 at 478000000 ps in enable_muon_sl0: 264 crossings c8e to d95 checked
PASS directed 332 hit_stamp ...u_pair.g_bank[15].g_slot[0].u_data.g_copy[0].u_ram bit 21 at 478000000 ps in enable_muon_sl0: 264 crossings c8e to d95 checked
PASS directed 333 assoc_fine ...u_assoc.g_layer[3].g_bank[3].g_place[0].u_ram.g_copy[0].u_ram bit 6 at 478000000 ps in enable_muon_sl0: 264 crossings c8e to d95 checked
0 of 0 register upsets passed (0 flagged in a register, 0 as a reset of their domain), 104 of 104 RAM upsets and 3 of 3 directed RAM upsets passed, 1 of 1 negative checks held
```

The RAM list of the merge adds the association store's records and stamps,
its two delay lines, the three delay lines of `seg_sl` and the frame FIFO.
The plan draws from a different list there, so the two sampled upsets that
failed at 2ed012a were rerun by hand on the first merge, into copy 0 of the
same instance with the same bit and time. Both passed (`five_muons`, 424
crossings checked).

To rerun on a merged tree, from a clone that holds these commits:

```
git fetch /work/wt/prot5 main && git branch -f scratch-prot5 FETCH_HEAD
git fetch /work/wt/segram5 main && git branch -f scratch-segram5 FETCH_HEAD
git worktree add build/scratch/merge -b scratch-merge main
cd build/scratch/merge
git merge --no-commit --no-ff scratch-prot5
git diff 5a494ef scratch-segram5 | git apply --3way     # resolve tb/core/run.sh with the segment finder's list
BUILD_DIR=$PWD/../merge-build/fault JOBS=3 ROLES="ram directed negative_ram" tb/fault/run.sh
```

## Not run

- The register plan ran on 2ed012a only, not on the merges. The harness did
  not change after that run except for the order of the RAM kinds, which
  only renames the delay lines inside `seg_assoc` in the summary.
- The normal top-level cases, lint and the unit tests were not run on the
  merges, and neither was `make ci` on 2ed012a. `five_muons`,
  `enable_muon_sl0` and `muons_noise` pass in `tb/top/run.sh`, `make lint`
  passes and the model test of `five_muons` passes at 2ed012a.
- The directed upset on five muons in turn (one group flip per muon) was not
  built, because the hook flips one word per run.
