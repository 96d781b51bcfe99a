#!/usr/bin/env python3
# ==============================================================================
# move_gds_cell.py : planted fault, one cell moved in a GDS copy
# ==============================================================================
import argparse
import os
import sys

import klayout.db as pya

SITE_UM = 0.054
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("instance", nargs="?")
    parser.add_argument("--top", default="kpn_top")
    parser.add_argument("--step", type=float, default=SITE_UM)
    args = parser.parse_args()
    if os.path.abspath(args.source) == os.path.abspath(args.copy):
        sys.exit("move_gds_cell: the copy must not overwrite the source")

    layout = pya.Layout()
    layout.read(args.source)
    if not layout.has_cell(args.top):
        sys.exit(f"move_gds_cell: no cell {args.top} in {args.source}")
    top = layout.cell(args.top)

    # Instance names come from the DEF as property 1.
    chosen = None
    for instance in top.each_inst():
        master = layout.cell(instance.cell_index).name
        name = instance.property(1)
        if args.instance:
            if name == args.instance:
                chosen = instance
                break
        elif "_ASAP7_75t_" in master and not master.startswith(PHYSICAL):
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"move_gds_cell: {args.instance or 'no logic cell'} not found in {args.top}")

    before = chosen.dtrans
    step = round(args.step / layout.dbu)
    chosen.transform(pya.Trans(pya.Vector(step, 0)))
    layout.write(args.copy)
    print(f"moved {chosen.property(1)} ({layout.cell(chosen.cell_index).name}) "
          f"by {step * layout.dbu:.3f} um: {before} -> {chosen.dtrans}")
    print(f"wrote {args.copy}")


if __name__ == "__main__":
    main()
