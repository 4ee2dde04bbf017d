# Rewrite a GDS without the writer's dates, so that a rebuild of the same
# layout gives the same file and sign-off's record of it stays valid.
# klayout -zz -rd in_gds=IN -rd out_gds=OUT -r scripts/gds_without_dates.py

import sys

import pya

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821 - set by klayout -rd
if layout.top_cells() == []:
    print(f"gds: {in_gds} holds no cell")  # noqa: F821
    sys.exit(1)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)  # noqa: F821
print(f"gds: wrote {out_gds} without dates")  # noqa: F821
