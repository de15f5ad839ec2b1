import argparse
import os
import sys

import odb

RESULTS = "build/hdr_to_sdr/results/asap7/hdr_to_sdr/base"

# fill and decap (CORE SPACER) and taps (CORE WELLTAP) are left out of both counts, macros too
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--max", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not os.access(args.odb, os.R_OK):
        sys.exit(f"vt_mix: FAIL, cannot read {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"vt_mix: FAIL, no design in {args.odb}")

    # standard cells by flavor
    counts = {}
    excluded = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            excluded[master.getType()] = excluded.get(master.getType(), 0) + 1
            continue
        flavor = master.getName().rsplit("_", 1)[-1]
        counts[flavor] = counts.get(flavor, 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: FAIL, no standard cells in {args.odb}")

    print(f"vt_mix excluded: {excluded.get('CORE_SPACER', 0)} fill and decap, {excluded.get('CORE_WELLTAP', 0)} taps, "
          f"{excluded.get('BLOCK', 0)} macros")

    for flavor in sorted(counts):
        print(f"vt_mix {flavor}: {counts[flavor]} cells, {100.0 * counts[flavor] / total:.2f}%")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"vt_mix SLVT share: {share:.2f}% of {total} standard cells (limit {args.max:.1f}%)")
    if share > args.max:
        print("vt_mix: FAIL")
        sys.exit(1)
    print("vt_mix: PASS")


if __name__ == "__main__":
    main()
