# ----------------------------------------------------------------------------
# unit_cells.py    Placed cells with their top-level unit
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/unit_cells.py DB OUT

import collections
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TOP  = ROOT / "rtl" / "dedup_engine.sv"

# Nets with more pins than this are not followed, so that resets, scan
# enables and unbuffered clocks do not pull logic across units
FANOUT_LIMIT = 32

MEMORY_MODULES = ("sram_256x128", "sram_64x256")
CLOCK_MODULES  = ("reset_sync", "clock_divider", "clock_gate")
MEMORY_GROUP   = "SRAM wrappers"
CLOCK_GROUP    = "clocks and resets"
UNREACHED      = "not reached"
PHYSICAL       = "taps and end caps"


# ============================================================================
# Top-level instances
# ============================================================================
def output_ports(module):
    path = ROOT / "rtl" / f"{module}.sv"
    if not path.is_file():
        sys.exit(f"no source for module {module}")
    text = re.sub(r"//.*", "", path.read_text())
    return set(re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", text, re.M))


def top_instances():
    text = re.sub(r"//.*", "", TOP.read_text())
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;", re.S)
    instances = []
    for module, name, connections in pattern.findall(text):
        outputs = output_ports(module)
        driven = []
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            match = re.fullmatch(r"\s*(\w+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*", expression)
            if port in outputs and match:
                signal, high, low = match.groups()
                high = int(high) if high else None
                low = int(low) if low else high
                driven.append((signal, low, high))
        instances.append((module, name, driven))
    if not instances:
        sys.exit(f"no instances found in {TOP}")
    return instances


def unit_of_instance(module, name):
    if module in MEMORY_MODULES:
        return MEMORY_GROUP
    if module in CLOCK_MODULES:
        return CLOCK_GROUP
    return name


# ============================================================================
# Unit of each cell
# ============================================================================
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py DB OUT")
    database_path, out_path = sys.argv[1:]
    if not Path(database_path).is_file():
        sys.exit(f"missing database {database_path}")

    instances = top_instances()
    units = []
    for module, name, driven in instances:
        unit = unit_of_instance(module, name)
        if unit not in units:
            units.append(unit)
    units += [UNREACHED, PHYSICAL]
    prefix_unit = {name: unit_of_instance(module, name) for module, name, driven in instances}
    net_driver = collections.defaultdict(list)
    for module, name, driven in instances:
        for signal, low, high in driven:
            net_driver[signal].append((low, high, unit_of_instance(module, name)))

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    # Seeds by name
    cells = []
    macros = []
    unit = {}
    method = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        index = len(cells)
        cells.append(inst)
        name = inst.getName().replace("\\", "")
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            unit[index] = PHYSICAL
            method["physical"] += 1
            continue
        head = name.split(".", 1)[0]
        if "." in name and head in prefix_unit:
            unit[index] = prefix_unit[head]
            method["by name"] += 1
            continue
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?_reg", name)
        if match:
            signal, bit = match.group(1), int(match.group(2) or 0)
            for low, high, driver in net_driver.get(signal, []):
                if low is None or low <= bit <= high:
                    unit[index] = driver
                    method["by driven net"] += 1
                    break
    if not macros:
        sys.exit("no macros in the database")
    if method["by name"] == 0:
        sys.exit("no cell name starts with a top-level instance")

    # Nearest named cell through the nets, breadth first
    cell_index = {inst.getId(): index for index, inst in enumerate(cells)}
    nets_of = [[] for _ in cells]
    pins_of = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = net.getITerms()
        if len(iterms) > FANOUT_LIMIT:
            continue
        members = [cell_index[i.getInst().getId()] for i in iterms if i.getInst().getId() in cell_index]
        pins_of[net.getId()] = members
        for member in members:
            nets_of[member].append(net.getId())

    frontier = sorted(index for index, name in unit.items() if name != PHYSICAL)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for net in nets_of[index]:
                for other in pins_of[net]:
                    if other not in unit:
                        votes[other][unit[index]] += 1
        for other, counter in votes.items():
            best = max(counter.values())
            unit[other] = min((units.index(name), name) for name, count in counter.items() if count == best)[1]
        method["by connectivity"] += len(votes)
        frontier = sorted(votes)
    for index in range(len(cells)):
        if index not in unit:
            unit[index] = UNREACHED
            method["not reached"] += 1

    # Output
    counts = collections.Counter(unit.values())
    die = block.getDieArea()
    core = block.getCoreArea()
    with open(out_path, "w") as out:
        out.write(f"database {database_path}\n")
        out.write(f"fanout_limit {FANOUT_LIMIT}\n")
        for key in ("by name", "by driven net", "by connectivity", "not reached", "physical"):
            out.write(f"method {key.replace(' ', '_')} {method[key]}\n")
        out.write(f"die {die.xMin() * scale} {die.yMin() * scale} {die.xMax() * scale} {die.yMax() * scale}\n")
        out.write(f"core {core.xMin() * scale} {core.yMin() * scale} {core.xMax() * scale} {core.yMax() * scale}\n")
        for index, name in enumerate(units):
            out.write(f"unit {index} {counts[name]} {name}\n")
            members = [instance for module, instance, driven in instances
                       if unit_of_instance(module, instance) == name and instance != name]
            if members:
                out.write(f"members {index} {' '.join(members)}\n")
        for inst in macros:
            box = inst.getBBox()
            out.write(f"macro {inst.getName()} {box.xMin() * scale} {box.yMin() * scale} "
                      f"{box.xMax() * scale} {box.yMax() * scale}\n")
        for index, inst in enumerate(cells):
            box = inst.getBBox()
            out.write(f"cell {units.index(unit[index])} {box.xMin() * scale:.3f} {box.yMin() * scale:.3f} "
                      f"{box.xMax() * scale:.3f} {box.yMax() * scale:.3f}\n")

    for key in ("by name", "by driven net", "by connectivity", "not reached", "physical"):
        print(f"{key:16s} {method[key]:7d}")
    for name in units:
        print(f"{name:24s} {counts[name]:7d}")
    print(f"wrote {out_path}")


main()
