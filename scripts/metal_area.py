#!/usr/bin/env python3
"""Area of the merged shapes of one layer that touch a box in a GDS.

Run with KLayout's Python: metal_area.py GDS LAYER/DATATYPE X0 Y0 X1 Y1 MIN_UM2.
Passes when every merged polygon touching the box has at least MIN_UM2.
"""
import sys

import pya


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    path, layer_spec = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1, minimum = (float(value) for value in sys.argv[3:8])
    layer, datatype = (int(value) for value in layer_spec.split("/"))

    layout = pya.Layout()
    layout.read(path)
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"metal_area: no layer {layer_spec} in {path}")
        print("metal_area: FAIL")
        sys.exit(1)
    box = pya.DBox(x0, y0, x1, y1)
    region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box.enlarged(2.0, 2.0)))
    region.merge()

    found = 0
    failed = 0
    for polygon in region.each():
        shape = polygon.to_dtype(layout.dbu)
        if not shape.bbox().overlaps(box) and not shape.bbox().touches(box):
            continue
        found += 1
        area = polygon.area() * layout.dbu * layout.dbu
        verdict = "ok" if area >= minimum else "below"
        if area < minimum:
            failed += 1
        print(f"metal_area: {verdict} {area:.4f} um2 (at least {minimum}) {shape}")
    if not found:
        print("metal_area: no shape touches the box")
        failed = 1
    print("metal_area: FAIL" if failed else "metal_area: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
