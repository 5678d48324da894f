import sys
import klayout.db

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mandyas_acl")
memory = layout.create_cell("fakeram_256x128")
memory.shapes(layout.layer(235, 5)).insert(klayout.db.Box(0, 0, 20000, 40000))
top.insert(klayout.db.CellInstArray(memory.cell_index(), klayout.db.Trans(10000, 10000)))
layout.write(sys.argv[1])
