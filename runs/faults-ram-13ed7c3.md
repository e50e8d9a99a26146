# RAM upsets at 13ed7c3

We ran the RAM rows of `make faults` on the merged tree, with every
distributed RAM of the data path protected, on a quiet host:

    BUILD_DIR=... JOBS=4 ROLES="ram directed negative_ram" tb/fault/run.sh

The list holds 464 registers (164 plain) in 66 classes and 1,095 RAMs in 13
classes. The run took 35 minutes, of which about 16 are the fault build.

| Kind | Classes | Upsets | Passed |
|---|---|---|---|
| hit store (vote generator) | 4 | 32 | 32 |
| place copy (word builders) | 1 | 8 | 8 |
| association store | 2 | 16 | 16 |
| delay line | 5 | 40 | 40 |
| frame FIFO | 1 | 8 | 8 |
| directed (`place_group`, `hit_stamp`, `assoc_fine`) | | 3 | 3 |

Every upset reached its RAM (the hook's word differed from its clean twin),
and every frame of `five_muons`, `muons_noise` and `enable_muon_sl0` equalled
the model. The directed upsets are the ones that fail on the unprotected RAMs
of 2ed012a (`runs/faults-ram-2ed012a.md`):

    PASS directed 331 place_group ...g_build[0].u_build.g_bank[0].u_places.g_copy[0].u_ram bit 147
    PASS directed 332 hit_stamp ...u_pair.g_bank[15].g_slot[0].u_data.g_copy[0].u_ram bit 21
    PASS directed 333 assoc_fine ...u_assoc.g_layer[3].g_bank[3].g_place[0].u_ram.g_copy[0].u_ram bit 6

The RAM negative check held: an upset into a place copy in `idle`, which
nothing writes, fails with "never reached its RAM".

Not run: the register rows of the plan on this tree (219 of 226 at 2ed012a),
and upsets into the registers of the hit table and the pick, which have no
hook.
