import argparse
import re
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True, help="the abstract, whose SIZE the layout must fill")
    parser.add_argument("gds")
    args = parser.parse_args()

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(args.lef).read(), re.M)
    if not size:
        sys.exit(f"handoff gds: FAIL, no SIZE in {args.lef}")
    width, height = (float(value) for value in size.groups())

    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    print(f"handoff gds: top cells {', '.join(tops)}, extent {box}, abstract {width} x {height} um")
    if tops != [args.design]:
        sys.exit(f"handoff gds: FAIL, the top cell is not {args.design} alone")
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
        sys.exit("handoff gds: FAIL, the layout's extent differs from the abstract's outline")
    print("handoff gds: PASS")


if __name__ == "__main__":
    main()
