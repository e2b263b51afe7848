import sys

import klayout.db as db

# blk: an inverter placed alone and three times in a row array, vias from M1 to M2, and top-level wires
# on M2, M3 and M8 with a label on M2
out, variant = sys.argv[1], sys.argv[2]
variants = ("base", "dated", "moved", "no_m3", "metal", "cell_moved", "upper", "flat")
if variant not in variants:
    sys.exit(f"frozen_layout: variant is one of {', '.join(variants)}")

layout = db.Layout()
layout.dbu = 0.00025
layer = {name: layout.layer(number, datatype) for name, number, datatype in [
    ("gate", 7, 0), ("active", 11, 0), ("lisd", 17, 0), ("v0", 18, 0), ("m1", 19, 0), ("m1_pin", 19, 251),
    ("m2", 20, 0), ("m2_label", 20, 2), ("v1", 21, 0), ("m3", 30, 0), ("m8", 80, 0), ("boundary", 100, 0),
]}

inverter = layout.create_cell("INVx1")
inverter.shapes(layer["boundary"]).insert(db.Box(0, 0, 864, 1080))
inverter.shapes(layer["gate"]).insert(db.Box(408, 0, 456, 1080))
inverter.shapes(layer["active"]).insert(db.Box(0, 108, 864, 432))
inverter.shapes(layer["lisd"]).insert(db.Box(200, 108, 272, 972))
inverter.shapes(layer["v0"]).insert(db.Box(200, 500, 272, 572))
inverter.shapes(layer["m1"]).insert(db.Polygon([db.Point(180, 90), db.Point(180, 990), db.Point(292, 990),
                                                db.Point(292, 600), db.Point(400, 600), db.Point(400, 90)]))
inverter.shapes(layer["m1_pin"]).insert(db.Box(180, 400, 292, 700))

via_boxes = {"m1": db.Box(-36, -36, 36, 36), "v1": db.Box(-18, -18, 18, 18), "m2": db.Box(-36, -36, 36, 36)}
if variant != "flat":
    via = layout.create_cell("VIA12")
    for name, box in via_boxes.items():
        via.shapes(layer[name]).insert(box)

top = layout.create_cell("blk")
inverter_place = db.Trans(2216 if variant == "cell_moved" else 2000, 0)
top.insert(db.CellInstArray(inverter.cell_index(), inverter_place))
if variant == "flat":
    for column in range(3):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(column * 864, 2160)))
else:
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 2160), db.Vector(864, 0), db.Vector(0, 0), 3, 1))

via_places = [(236, 500), (2236, 500)] + ([(1000, 3000)] if variant == "metal" else [])
for x, y in via_places:
    if variant == "flat":
        for name, box in via_boxes.items():
            top.shapes(layer[name]).insert(box.moved(x, y))
    else:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))

wire_y = 540 if variant in ("moved", "metal") else 500
top.shapes(layer["m2"]).insert(db.Path([db.Point(236, wire_y), db.Point(2236, wire_y)], 72, 36, 36))
top.shapes(layer["m2_label"]).insert(db.Text("net_a", db.Trans(1000, 500)))
if variant != "no_m3":
    top.shapes(layer["m3"]).insert(db.Path([db.Point(1000, 0), db.Point(1000, 3000)], 72, 36, 36))
top.shapes(layer["m8"]).insert(db.Box(0, 0, 3000 if variant == "upper" else 2880, 480))
layout.write(out)

# the same layout with every date of the stream a year later
if variant == "dated":
    data = bytearray(open(out, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        if data[position + 2] in (0x01, 0x05):
            for year in (position + 4, position + 16):
                data[year:year + 2] = (int.from_bytes(data[year:year + 2], "big") + 1).to_bytes(2, "big")
        position += length
    open(out, "wb").write(bytes(data))
