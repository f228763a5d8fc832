# TopMetal2 spacing beside wide lines

import argparse
import os
import sys

import klayout.db as db

# TM2.bR of the PDK's layout rules: a TopMetal2 line wider than 5 um keeps
# 5 um from any line that runs beside it for more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# TopMetal2 drawing and fill in the PDK's layer map
TM2_LAYER = 134
TM2_DATATYPES = (0, 22)
KIT_MAP = "libs.tech/klayout/tech/sg13g2.map"

LISTED_ON_SCREEN = 10


def progress(text):
    print(text, flush=True)


def read_layout(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if args.def_path:
        config = options.lefdef_config
        config.map_file = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", KIT_MAP)
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        for path in args.lef:
            if not os.path.isfile(path):
                raise FileNotFoundError(path)
    path = args.def_path or args.gds
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    layout.read(path, options)
    return layout, path


def tm2_region(layout):
    top = layout.top_cell()
    region = db.Region()
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TM2_LAYER and info.datatype in TM2_DATATYPES:
            # Build from the iterator itself: shapes inserted into an empty
            # region were seen not to merge where strap pieces abut.
            region += db.Region(top.begin_shapes_rec(index))
            found.append(f"{info.layer}/{info.datatype}")
    if not found:
        raise RuntimeError(f"the layout has no TopMetal2 layer ({TM2_LAYER}/{TM2_DATATYPES[0]})")
    return region.merged(), found


def where(layout, box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(box.left * layout.dbu, box.bottom * layout.dbu,
                                                         box.right * layout.dbu, box.top * layout.dbu)


def close_pairs(layout, wide, metal, distance_um):
    """Edge pairs where a wide line and another line face each other closer than the distance
    over a run longer than the rule's."""
    distance = int(round(distance_um / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    # Check the whole metal against the wide parts without shielding, since
    # a wide part would else shield a wide neighbour from itself. A line
    # behind a neighbour is at least 6 um away (two spaces and a width of
    # 2 um), so no pair is found through another line.
    return metal.separation_check(wide, distance, False, db.Metrics.Projection, None, run, None, False)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[], help="LEF views that the DEF needs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    progress(f"TopMetal2 spacing: reading {args.def_path or args.gds}")
    try:
        layout, path = read_layout(args)
        metal, layers = tm2_region(layout)
    except Exception as error:
        print(f"FAIL  tm2_spacing: could not run ({type(error).__name__}: {error})", flush=True)
        print("TopMetal2 spacing: 0 passed, 1 failed", flush=True)
        return 1
    progress(f"TopMetal2 spacing: {metal.count()} merged shapes on {', '.join(layers)}")

    # Keep the parts wider than the rule's width: an opening by half of it.
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    progress(f"TopMetal2 spacing: {wide.count()} parts wider than {WIDE_UM} um")

    pairs = close_pairs(layout, wide, metal, SPACE_UM)
    # one line for each place, whichever of the two lines was measured from
    exceptions = sorted({f"{pair.distance() * layout.dbu:.3f} um apart over {pair.first.length() * layout.dbu:.1f} "
                         f"um at {where(layout, pair.bbox())}" for pair in pairs.each()})

    # nearest line beside a wide one, for the margin
    nearest = None
    if wide.count():
        reach = close_pairs(layout, wide, metal, 10 * SPACE_UM)
        distances = [pair.distance() * layout.dbu for pair in reach.each()]
        nearest = min(distances) if distances else None
    margin = f"{nearest:.3f} um" if nearest is not None else f"none within {10 * SPACE_UM:.0f} um"

    for line in exceptions[:LISTED_ON_SCREEN]:
        print(f"  {line}", flush=True)
    if len(exceptions) > LISTED_ON_SCREEN:
        print(f"  ... {len(exceptions) - LISTED_ON_SCREEN} more in the report", flush=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("TopMetal2 spacing beside wide lines (TM2.bR)\n\n")
        out.write(f"Layout: {path}\n")
        out.write(f"Shapes: {metal.count()} merged, {wide.count()} parts wider than {WIDE_UM} um\n")
        out.write(f"Nearest line beside a wide one over more than {RUN_UM} um: {margin}\n")
        out.write(f"Exceptions (closer than {SPACE_UM} um): {len(exceptions)}\n")
        for line in exceptions:
            out.write(f"  {line}\n")
    progress(f"report written to {args.report}")

    ok = not exceptions
    print(f"{'PASS' if ok else 'FAIL'}  tm2_spacing: {len(exceptions)} exceptions, {wide.count()} parts wider than "
          f"{WIDE_UM} um, nearest line beside one {margin}", flush=True)
    print(f"TopMetal2 spacing: {int(ok)} passed, {int(not ok)} failed", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
