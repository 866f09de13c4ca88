import sys

import klayout.db as db

# Streamed from a DEF whose LEF paths do not resolve, the GDS keeps the wires but loses the
# vias with no more than a warning, so the signal via layers V1 to V6 are counted.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
missing = []
for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)):
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print("%s %d shapes" % (name, count))
    if count == 0:
        missing.append(name)
if missing:
    print("GDS has no vias on " + ", ".join(missing))
    sys.exit(1)
