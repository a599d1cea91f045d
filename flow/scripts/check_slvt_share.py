#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import re
import sys
from pathlib import Path

import odb

SLVT = "_ASAP7_75t_SL"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    # read the database
    print(f"slvt: reading {args.odb}")
    if not args.odb.is_file():
        sys.exit(f"slvt: FAIL  no database at {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(args.odb)) is None or db.getChip() is None:
        sys.exit(f"slvt: FAIL  cannot read {args.odb}")
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"slvt: FAIL  {args.odb} holds no block")

    # count standard cells by flavour
    cells = 0
    slvt = 0
    skipped = 0
    others = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE"):
            others += 1
            continue
        if PHYSICAL_ONLY.match(master.getName()):
            skipped += 1
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        cells += 1
        if master.getName().endswith(SLVT):
            slvt += 1
    print(f"slvt: {others} macros and {skipped} tap, fill and decap cells left out")
    if unplaced:
        print(f"slvt: {unplaced} unplaced standard cells left out")

    # compare the share with the limit
    if cells == 0:
        sys.exit("slvt: FAIL  no placed standard cell in the database")
    share = 100.0 * slvt / cells
    print(f"slvt: {slvt} of {cells} standard cells are SLVT, {share:.3f}% (limit {args.limit:g}%)")
    if share > args.limit:
        print("slvt: FAIL  SLVT share above the limit")
        sys.exit(1)
    print("slvt: pass")


if __name__ == "__main__":
    main()
