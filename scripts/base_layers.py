#!/usr/bin/env python3
"""Base-layer digest of a GDS"""

import argparse
import hashlib
import sys

import klayout.db as db

# Metal and via layers of IHP SG13G2, which a metal-only change may touch;
# every other layer is a base layer
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def hierarchy_digests(layout, indexes, named):
    """Digest of each cell's shapes on the given layers and of the placements
    of the cells below it that hold any, from the leaves up; named prefixes
    each shape with its layer."""
    digests = {}
    shapes = 0
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        lines = []
        for index in indexes:
            info = layout.get_info(index)
            prefix = f"{info.layer}/{info.datatype} " if named else ""
            for shape in cell.shapes(index).each():
                if shape.is_text() or shape.polygon is None:
                    continue
                lines.append(f"{prefix}{shape.polygon}")
        shapes += len(lines)
        for instance in cell.each_inst():
            child = digests.get(instance.cell_index)
            if child:
                lines.append(f"inst {child} {instance.cplx_trans} {instance.na} {instance.nb} "
                             f"{instance.a} {instance.b}")
        if lines:
            lines.sort()
            digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return digests, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"base_layers: no cell {args.top} in {args.gds}")
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in METAL_LAYERS]
    names = sorted(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in base)
    print(f"base_layers: {args.gds}, top {args.top}, {len(base)} base layers of {len(layout.layer_indexes())}",
          flush=True)

    # Digest of each cell's base shapes and of the placements of the cells
    # below it that hold any, from the leaves up
    digests, shapes = hierarchy_digests(layout, base, named=True)
    digest = digests.get(top.cell_index())
    if not digest:
        raise SystemExit(f"base_layers: {args.top} holds no base-layer shape")

    # Digest of every layer on its own, metal included, to name the masks
    # that a change touches
    layer_digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        per_cell, _ = hierarchy_digests(layout, [index], named=False)
        if top.cell_index() in per_cell:
            layer_digests[f"{info.layer}/{info.datatype}"] = per_cell[top.cell_index()]
    with open(args.output, "w") as out:
        out.write(f"# Base layers of {args.top}, written by scripts/base_layers.py: every layer but\n")
        out.write("# Metal1 to TopMetal2 and their vias, digested through the hierarchy\n")
        out.write(f"layers {' '.join(names)}\n")
        out.write(f"cells_with_base_shapes {len(digests)}\n")
        out.write(f"base_sha256 {digest}\n")
        for name in sorted(layer_digests, key=lambda text: tuple(int(part) for part in text.split("/"))):
            label = METAL_LAYERS.get(int(name.split("/")[0]), "base")
            out.write(f"layer_sha256 {name} {label} {layer_digests[name]}\n")
    print(f"base_layers: {len(digests)} cells hold base shapes, {shapes} shapes read")
    print(f"base_layers: {args.top} base_sha256 {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
