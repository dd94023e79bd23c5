# The GDS check must fail when the tile's cell in the top's GDS is not the
# tile's own layout. Both files are written here: a tile with one box on M1,
# and a top that places a copy of the tile whose box has moved by 1 nm.
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

root = Path(__file__).resolve().parents[3]


def write(path, offset):
    layout = db.Layout()
    layout.dbu = 0.00025
    tile = layout.create_cell("dcv_tile")
    tile.shapes(layout.layer(19, 0)).insert(db.Box(offset, 0, 4000 + offset, 400))
    if path.name == "top.gds":
        top = layout.create_cell("dcv")
        top.insert(db.CellInstArray(tile.cell_index(), db.Trans(0, 0)))
    layout.write(str(path))


with tempfile.TemporaryDirectory() as folder:
    top, tile = Path(folder) / "top.gds", Path(folder) / "tile.gds"
    write(tile, 0)
    write(top, 4)
    result = subprocess.run([sys.executable, str(root / "scripts/handoff_gds.py"), str(top), str(tile)],
                            capture_output=True, text=True)
if result.returncode != 1 or "FAIL the tile's layout" not in result.stdout:
    print(f"moved shape: status {result.returncode}, expected 1 with the tile's layout named\n{result.stdout}")
    sys.exit(1)
print("hand-off GDS check: fails on a tile whose layout moved in the top")
