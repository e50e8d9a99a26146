# Placement dump for the picture, then the band check of the triplicated copies.
import os

for script in ("dump_placement.py", "tmr_check_bands.py"):
    exec(open(os.path.join(os.getcwd(), "flow", script)).read())
