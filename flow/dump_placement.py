# Placement dump for the picture: one line per placed cell.
import os

with open(os.environ["DTT_PLACEMENT"], "w") as dump:
    for name, cell in ctx.cells:
        if cell.bel:
            location = ctx.getBelLocation(cell.bel)
            dump.write(f"{location.x},{location.y},{cell.type},{name}\n")
