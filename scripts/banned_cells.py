#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# banned_cells.py    Count xp33 cells and single-drive functions in a netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)(x\d+(?:p\d+)?(?:DC)?|xp\d+)_ASAP7_75t_([RLS]L?)$")
LIB_CELL  = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
INSTANCE  = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]L?)\s+\S+\s*\(")


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines()


def library_drives(lib_dir):
    drives = defaultdict(set)
    files = sorted(lib_dir.glob("asap7sc7p5t_*_nldm_*.lib*"))
    if not files:
        sys.exit(f"no Liberty files under {lib_dir}")
    for path in files:
        for line in read_lines(path):
            found = LIB_CELL.match(line)
            if not found:
                continue
            parts = CELL_NAME.match(found.group(1))
            if parts:
                drives[parts.group(1)].add(parts.group(2))
    return drives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--forbid", action="store_true", help="exit 1 if any xp33 instance is left")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"netlist {args.netlist} not found")
    drives = library_drives(args.lib_dir)
    single = {name for name, kinds in drives.items() if kinds == {"xp33"}}

    # Instances by master
    masters = Counter()
    for line in read_lines(args.netlist):
        found = INSTANCE.match(line)
        if found:
            masters[found.group(1)] += 1
    if not masters:
        sys.exit(f"no kit cell instance found in {args.netlist}")

    banned = Counter()
    only_xp33 = Counter()
    for master, count in masters.items():
        parts = CELL_NAME.match(master)
        if not parts or parts.group(2) != "xp33":
            continue
        banned[master] += count
        if parts.group(1) in single:
            only_xp33[parts.group(1)] += count

    print(f"instances        {sum(masters.values())}")
    print(f"xp33_instances   {sum(banned.values())}")
    print(f"single_drive     {sum(only_xp33.values())}")
    print(f"single_functions {' '.join(sorted(single))}")
    for function, count in sorted(only_xp33.items()):
        print(f"  {function:<12} {count}")
    if args.forbid and banned:
        sys.exit(f"{sum(banned.values())} banned xp33 instances left")


if __name__ == "__main__":
    main()
