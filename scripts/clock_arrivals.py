#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_arrivals.py    Where a clk spread comes from
# ----------------------------------------------------------------------------
"""Read the files of scripts/clock_arrivals.tcl.

  clock_arrivals.py summary FILE
      spread, the SRAM clock pins, each half of the tree below a level-1
      buffer, and the latest and earliest groups of sinks by leaf and branch
  clock_arrivals.py compare FILE_A FILE_B
      for each driver-to-load step of the clock paths that both files share,
      how much longer it takes in B than in A, the largest first

A diagnostic: the figures script judges skew.
"""

import collections
import sys


def load(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected pin, arrival and path, got {line.strip()!r}")
            cells = []
            for item in fields[2].split(","):
                parts = item.rsplit(":", 2)
                if len(parts) != 3:
                    sys.exit(f"{path}:{number}: unreadable path step {item!r}")
                cells.append((parts[0], parts[1], float(parts[2])))
            sinks[fields[0]] = (float(fields[1]), cells)
    if not sinks:
        sys.exit(f"{path}: no sink")
    return sinks


def half_of(cells):
    for name, _, _ in cells:
        if name.startswith("clkbuf_1_"):
            return name
    return "none"


def summary(path):
    sinks = load(path)
    ordered = sorted(sinks.items(), key=lambda item: item[1][0])
    early, late = ordered[0], ordered[-1]
    print(f"{path}: {len(sinks)} sinks, {early[1][0]:.1f} to {late[1][0]:.1f} ps, "
          f"spread {late[1][0] - early[1][0]:.1f} ps")
    print(f"  earliest {early[0]}, latest {late[0]}")
    for name, (arrival, cells) in ordered:
        if not name.endswith("/CLK"):
            print(f"  SRAM {name} {arrival:.1f} ps, fed by {cells[1][0]}")
    halves = collections.defaultdict(list)
    for name, (arrival, cells) in sinks.items():
        halves[half_of(cells)].append(arrival)
    for half, values in sorted(halves.items()):
        print(f"  below {half}: {len(values)} sinks, {min(values):.1f} to {max(values):.1f} ps, "
              f"mean {sum(values) / len(values):.1f} ps")
    groups = collections.defaultdict(list)
    for name, (arrival, cells) in sinks.items():
        branch = cells[1][0] if len(cells) > 1 else "none"
        groups[(cells[0][0], branch)].append(arrival)
    ranked = sorted(groups.items(), key=lambda item: max(item[1]))
    for title, part in (("latest", reversed(ranked[-6:])), ("earliest", ranked[:6])):
        print(f"  {title} groups (leaf, branch, sinks, latest ps):")
        for (leaf, branch), values in part:
            print(f"    {leaf}, {branch}, {len(values)}, {max(values):.1f}")


def compare(path_a, path_b):
    first, second = load(path_a), load(path_b)
    steps = collections.defaultdict(list)
    shared = 0
    for name, (arrival_b, cells_b) in second.items():
        if name not in first:
            continue
        arrival_a, cells_a = first[name]
        if [cell[0] for cell in cells_a] != [cell[0] for cell in cells_b]:
            continue
        shared += 1
        steps[(cells_b[0][0], "sink")].append((arrival_b - cells_b[0][2]) - (arrival_a - cells_a[0][2]))
        for index in range(len(cells_b) - 1):
            step_b = cells_b[index][2] - cells_b[index + 1][2]
            step_a = cells_a[index][2] - cells_a[index + 1][2]
            steps[(cells_b[index + 1][0], cells_b[index][0])].append(step_b - step_a)
    if shared == 0:
        sys.exit("compare: no sink has the same clock path in both files")
    print(f"{shared} sinks with the same clock path; steps by how much longer they take in {path_b}:")
    ranked = sorted(steps.items(), key=lambda item: max(item[1]), reverse=True)
    for (driver, target), values in ranked[:15]:
        print(f"  {driver} -> {target}: {max(values):+.1f} ps ({len(values)} sinks)")


def main(argv):
    if len(argv) == 3 and argv[1] == "summary":
        summary(argv[2])
    elif len(argv) == 4 and argv[1] == "compare":
        compare(argv[2], argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
