import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("FAIL topmetal2: this Python has no klayout module")
    sys.exit(1)

# WIDE-LINE SPACING (the kit's TopMetal2 rule TM2.bR)
# Two lines, one of them wider than WIDE_LINE, that run side by side for more than PARALLEL_RUN must
# be WIDE_SPACE apart.
WIDE_LINE = 5.0
PARALLEL_RUN = 50.0
WIDE_SPACE = 5.0
REPORTED_SPACE = 25.0                             # distance up to which the least space is reported
LISTED_VIOLATIONS = 20


def load(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        if not layer_map or not lefs:
            raise ValueError("a DEF needs the technology LEF and the layer map")
        config = options.lefdef_config
        config.map_file = layer_map
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def merged_layer(layout, layer, datatype):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells, expected one")
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise ValueError(f"no layer {layer}/{datatype}")
    region = db.Region(tops[0].begin_shapes_rec(index))
    region.merge()
    return region


# Widest line: twice the least shrink that removes every shape, to one database unit
def widest(region):
    low = 0
    high = max(region.bbox().width(), region.bbox().height()) // 2 + 1
    while high - low > 1:
        middle = (low + high) // 2
        if region.sized(-middle).is_empty():
            high = middle
        else:
            low = middle
    return 2 * high


def check(region, dbu):
    half_wide = round(WIDE_LINE / 2 / dbu)
    run = round(PARALLEL_RUN / dbu) + 1
    wide = region.sized(-half_wide).sized(half_wide) & region
    # Without shielding, because the wide part's own edges would otherwise hide a notch of its shape
    near = region.separation_check(wide, round(REPORTED_SPACE / dbu), False, db.Region.Euclidian, None, run, None,
                                   False)
    least = min((pair.distance() for pair in near.each()), default=None)
    violations = [pair for pair in near.each() if pair.distance() < round(WIDE_SPACE / dbu)]
    return wide, least, violations


# TEST LAYOUTS
# Shapes in microns. The good layout holds the rule's edge cases that pass; the bad one adds three
# violations: a line beside a wide strap, a strap inside a wide ring, and a notch of one wide shape.
def good_shapes():
    shapes = []

    # A wide strap with a line exactly the space away
    shapes += [(0, 0, 10, 300), (15, 0, 19, 300)]

    # A wide strap with a line closer, over a run of exactly the limit
    shapes += [(100, 0, 110, 300), (113, 100, 117, 150)]

    # Two lines exactly as wide as the limit, close together
    shapes += [(200, 0, 205, 300), (207.5, 0, 212.5, 300)]

    # A wide ring with narrow straps joined to it, as in a power grid
    shapes += [(400, 0, 800, 10), (400, 390, 800, 400), (400, 0, 410, 400), (790, 0, 800, 400)]
    shapes += [(x, 10, x + 4, 390) for x in range(450, 790, 50)]
    return shapes


def bad_shapes():
    shapes = good_shapes()

    # A line just under the space from a wide strap over 200 um
    shapes += [(1000, 0, 1006, 200), (1010.99, 0, 1012.99, 200)]

    # A strap inside a wide ring, 3 um from its inner edge over 60 um
    shapes += [(1200, 0, 1500, 10), (1200, 290, 1500, 300), (1200, 0, 1210, 300), (1490, 0, 1500, 300)]
    shapes += [(1213, 100, 1217, 160)]

    # A notch of 4 um between a wide line and a finger of its own shape over 80 um
    shapes += [(1700, 0, 1710, 100), (1700, 90, 1720, 100), (1714, 10, 1717, 100)]
    return shapes


def write_case(kind, path, layer, datatype):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("topmetal2_case")
    index = layout.layer(layer, datatype)
    for box in (good_shapes() if kind == "good" else bad_shapes()):
        cell.shapes(index).insert(db.DBox(*box))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing next to wide lines")
    parser.add_argument("--layout", type=Path, help="GDS, OASIS or DEF of the top level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF")
    parser.add_argument("--layer-map", help="the kit's layer map for a DEF")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer/datatype")
    parser.add_argument("--write-case", choices=("good", "bad"), help="write a test layout to --layout")
    args = parser.parse_args()

    layer, datatype = (int(value) for value in args.layer.split("/"))
    if args.layout is None:
        print("FAIL topmetal2: no layout given")
        return 1
    if args.write_case:
        write_case(args.write_case, args.layout, layer, datatype)
        return 0
    if not args.layout.is_file():
        print(f"FAIL topmetal2: layout {args.layout} is missing")
        return 1

    try:
        layout = load(args.layout, args.lef, args.layer_map)
        region = merged_layer(layout, layer, datatype)
    except (ValueError, RuntimeError) as error:
        print(f"FAIL topmetal2: {args.layout}: {error}")
        return 1
    if region.is_empty():
        print(f"FAIL topmetal2: {args.layout} has no shape on {args.layer}")
        return 1

    dbu = layout.dbu
    wide, least, violations = check(region, dbu)
    print(f"INFO topmetal2 {args.layout}: {region.count()} merged shapes on {args.layer}, widest line "
          f"{widest(region) * dbu:.3f} um, {wide.count()} shapes wider than {WIDE_LINE:.1f} um")
    least_text = "none within {:.0f} um".format(REPORTED_SPACE) if least is None else f"{least * dbu:.3f} um"
    verdict = "FAIL" if violations else "PASS"
    print(f"{verdict} topmetal2 wide-line spacing: {len(violations)} violations, least space {least_text}, "
          f"limit {WIDE_SPACE:.3f} um beside lines wider than {WIDE_LINE:.1f} um over runs above {PARALLEL_RUN:.0f} um")
    for pair in violations[:LISTED_VIOLATIONS]:
        box = pair.bbox()
        print(f"FAIL topmetal2 space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
