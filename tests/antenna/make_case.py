import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# gate of 0.4 um2 under a plate of 460 um2, 1,150 times its area
# gate and poly contact
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.8, -0.5, 1.2, 2.0)
box(6, 0.92, 1.62, 1.08, 1.78)

# plate
box(8, 0.0, 1.4, 100.0, 6.0)

# n+ diode joined to the plate by Metal1
box(1, 50.0, 2.0, 52.0, 4.0)
box(6, 50.92, 2.92, 51.08, 3.08)

layout.write(out)
