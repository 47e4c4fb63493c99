import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_options import lefdef_options

# Standard cells take their drawn layout from the kit's GDS. The macros keep their LEF views,
# since the kit ships no layout for them.
options = lefdef_options(tech, lefs.split(), gds_files.split())
layout = pya.Layout()
layout.read(def_file, options)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)
layout.write(out)
print(f"wrote {out} with {layout.cells()} cells")
