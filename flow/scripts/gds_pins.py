import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# the merge writes pin shapes on the pin datatype alone, so a wire of the top
# could stop short of the drawn metal: give every pin its metal too
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

# no dates in the library header, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds pins: {copied} pin shapes copied to drawn metal in {target}")
