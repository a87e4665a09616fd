#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# activity.py    Register loads and clock gate duty by epoch phase
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
CONFIG = "signoff/dedup_engine.toml"
KIT    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

PHASES = ("formation", "merge", "last", "other")

# Sequencer states by phase. The pass states belong to the merge passes or
# to the last pass as last_pass_q says. The first planning states come
# before last_pass_q is set for the coming pass, so they count as merge.
STATE_PHASES = {
    "STATE_IDLE":         "other",
    "STATE_CLEAR_DRAIN":  "other",
    "STATE_CLEAR_WAIT":   "other",
    "STATE_FORM":         "formation",
    "STATE_FORM_DRAIN":   "formation",
    "STATE_FORM_SORT":    "formation",
    "STATE_FORM_WRITE":   "formation",
    "STATE_PLAN_FIRST":   "merge",
    "STATE_PLAN_NEXT":    "merge",
    "STATE_PLAN_GROUPS":  "merge",
    "STATE_PLAN_TAIL":    "pass",
    "STATE_PASS_START":   "pass",
    "STATE_PASS_RUN":     "pass",
    "STATE_PASS_WRITE":   "pass",
    "STATE_VERIFY_START": "last",
    "STATE_VERIFY":       "last",
    "STATE_VERIFY_END":   "last",
    "STATE_DONE":         "other",
}
SEQUENCER  = "u_epoch_sequencer"
STATE_REG  = "state_q"
LAST_PASS  = "last_pass_q"
GATE       = "clock_gate"

# Dumps the design under the bench and marks the end of the run, so that a
# cut trace can be told from a whole one.
TRACE_TOP = """\
module activity_trace;
  timeunit 1ps;
  timeprecision 1ps;
  string path;
  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, BENCH.dut);
    end
  end
  final $display("ACTIVITY END %0t", $time);
endmodule
"""


class Failure(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if done.returncode:
        tail = Path(log).read_text().splitlines()[-3:]
        raise Failure(f"{command[0]} failed (exit {done.returncode}); see {log}: " + " | ".join(tail))


def strip_indices(name):
    return re.sub(r"\[\d+(:\d+)?\]", "", name)


def is_flop(kind):
    return bool(re.fullmatch(r"\$(a|s|)dffe?", kind)) or kind in ("$aldff", "$dffsr", "$dffsre")


def group_of(name):
    # Generate scopes keep a wildcard, array words lose their index
    parts = name.split(".")
    scopes = [re.sub(r"\[\d+\]$", "[*]", part) for part in parts[:-1]]
    return ".".join(scopes + [strip_indices(parts[-1])])


# ============================================================================
# Settings
# ============================================================================

def settings(root):
    design = json.loads((root / "design.json").read_text())
    config = tomllib.loads((root / CONFIG).read_text())
    bench = design["bench"]
    workload = config.get("power", {}).get("workload")
    if not workload:
        raise Failure(f"{CONFIG} has no [power] workload")
    runs = {",".join(word.lstrip("+") for word in entry.split()): entry.split() for entry in bench["plusargs"]}
    if workload in runs:
        plusargs = runs[workload]
    elif workload.startswith("+"):
        plusargs = workload.split()
    else:
        raise Failure(f"the power workload {workload} is neither a run of the bench nor plusargs")
    period = design["clocks"][0]["period_ns"]
    models = sorted(str(path.relative_to(root)) for path in (root / "tb/models").glob("*.sv"))
    return {
        "top": design["top"],
        "files": design["files"],
        "bench_top": bench["top"],
        "bench_files": bench["files"],
        "models": models,
        "macros": design.get("macros") or [],
        "defines": design.get("defines") or [],
        "bench_defines": bench.get("defines") or [],
        "timescale": bench.get("timescale"),
        "plusargs": plusargs + [f"+period_ns={period:g}"],
        "clock": design["clocks"][0]["port"],
        "period_ps": 1000 * period,
        "workload": workload,
    }


# ============================================================================
# Registers from the RTL
# ============================================================================

def registers(root, setup, work):
    """{group: {register net: bits}}, {macro instance: cell}, latch bits, {top-level bit name: unit}"""
    libs = [KIT / f"{macro}.lib" for macro in setup["macros"]]
    icg = [model for model in setup["models"] if model.endswith("icg_cell.sv")]
    # memory -nomap would widen register arrays and fold address registers
    # into read ports, so the collected memories are mapped as declared
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        " ".join(["read_slang", *(f"-D {define}" for define in setup["defines"]), *icg, *setup["files"], "--top", setup["top"]]),
        f"hierarchy -top {setup['top']}",
        "proc",
        "flatten",
        "opt_clean",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {work / 'registers.json'}",
    ]
    (work / "registers.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "registers.ys")], work / "yosys.out", root)
    module = json.loads((work / "registers.json").read_text())["modules"][setup["top"]]

    (work / "registers.json").unlink()

    names, places = {}, {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
                place = net.get("offset", 0) + (width - 1 - index if net.get("upto") else index)
                places[bit, name] = [f"{name}[{place}]"] + ([name] if width == 1 else [])

    # The cell's name says which of a bit's names is the register
    nets, aliases = {}, {}
    latches = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr"):
            latches += len(cell["connections"]["Q"])
            continue
        if not is_flop(cell["type"]):
            continue
        base = strip_indices(re.sub(r"\$.*$", "", re.sub(r"^\$(driver\$|memory\\|\\)", "", cell_name)))
        for bit in cell["connections"]["Q"]:
            chosen = [name for name in names.get(bit, []) if strip_indices(name) == base]
            if not chosen:
                raise Failure(f"flop {cell_name} drives no net named after it ({', '.join(names.get(bit, [])) or 'no name'})")
            nets.setdefault(chosen[0], set()).add(bit)
            # Synthesis may name the flop after a top-level net instead
            for other in names[bit]:
                if "." not in other:
                    for key in places[bit, other]:
                        aliases[key] = chosen[0].split(".")[0] if "." in chosen[0] else "(top level)"
    for name, bits in nets.items():
        width = len(module["netnames"][name]["bits"])
        if len(bits) != width:
            raise Failure(f"{name} is {len(bits)} flop bits of {width}; a partly registered net is not measured")
    groups = {}
    for name, bits in nets.items():
        groups.setdefault(group_of(name), {})[name] = len(bits)

    macros = {name: cell["type"] for name, cell in module["cells"].items() if cell["type"] in setup["macros"]}
    if not groups or not macros:
        raise Failure("the RTL gave no registers or no SRAM macros")
    return groups, macros, latches, aliases


def clock_gates(root, setup, work):
    """[(gate instance, flop bits, [macro instances])], by instance"""
    libs = [KIT / f"{macro}.lib" for macro in setup["macros"]]
    icg = [model for model in setup["models"] if model.endswith("icg_cell.sv")]
    # The gate module stays a black box so that its instances and their
    # gated_clk nets survive. The instances are marked keep because opt_clean
    # would drop a gate whose output is unused, and that gate must be reported.
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [
        " ".join(["read_slang", "--blackboxed-module", GATE, *(f"-D {define}" for define in setup["defines"]),
                  *icg, *setup["files"], "--top", setup["top"]]),
        f"hierarchy -top {setup['top']}",
        f"setattr -set keep 1 t:{GATE}",
        "proc",
        "flatten",
        "opt_clean",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {work / 'clock_gates.json'}",
    ]
    (work / "clock_gates.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "clock_gates.log"), str(work / "clock_gates.ys")], work / "clock_gates.out", root)
    module = json.loads((work / "clock_gates.json").read_text())["modules"][setup["top"]]
    (work / "clock_gates.json").unlink()

    # Flop bits and macro pins by clock net
    bits, pins = {}, {}
    for name, cell in module["cells"].items():
        if is_flop(cell["type"]):
            for net in cell["connections"]["CLK"]:
                bits[net] = bits.get(net, 0) + len(cell["connections"]["Q"])
        elif cell["type"] in setup["macros"]:
            for connection in cell["connections"].values():
                for net in connection:
                    pins.setdefault(net, set()).add(name)

    gates = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != GATE:
            continue
        output = cell["connections"].get("gated_clk")
        if not output or len(output) != 1 or not isinstance(output[0], int):
            raise Failure(f"{GATE} {name} has no gated_clk net")
        clocked, macros = bits.get(output[0], 0), sorted(pins.get(output[0], ()))
        if not clocked and not macros:
            raise Failure(f"{GATE} {name} clocks no flop and no macro")
        gates.append((name, clocked, macros))
    return gates


def state_codes(root):
    text = (root / "rtl/epoch_sequencer.sv").read_text()
    found = re.search(r"typedef\s+enum\s+logic\s*\[\d+:0\]\s*\{([^}]*)\}\s*state_t\s*;", text)
    if not found or not re.search(rf"\bstate_t\s+{STATE_REG}\s*;", text):
        raise Failure(f"rtl/epoch_sequencer.sv has no state_t enum for {STATE_REG}")
    codes, value = {}, 0
    for item in found[1].split(","):
        item = re.sub(r"//.*", "", item).strip()
        if not item:
            continue
        name, _, given = (part.strip() for part in item.partition("="))
        if given:
            value = int(re.sub(r"^\d*'[dD]", "", given), 0)
        codes[value] = name
        value += 1
    unknown = sorted(set(codes.values()) ^ set(STATE_PHASES))
    if unknown:
        raise Failure(f"the sequencer's states and this script's phase table differ: {', '.join(unknown)}")
    return codes


# ============================================================================
# Bench build and run
# ============================================================================

def simulate(root, setup, work, threads):
    helper = work / "activity_trace.sv"
    helper.write_text(TRACE_TOP.replace("BENCH", setup["bench_top"]))
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "-j", str(threads),
               "--trace-max-array", "65536", "--trace-max-width", "65536",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--prefix", "Vactivity", "-Mdir", str(work / "obj")]
    command += [f"+define+{define}" for define in setup["defines"] + setup["bench_defines"]]
    if setup["timescale"]:
        command += ["--timescale", setup["timescale"]]
    # Two tops: the bench and the dump helper
    command += setup["bench_files"] + [str(helper)] + setup["files"] + setup["models"]
    run(command, work / "build.log", root)

    trace = work / "workload.vcd"
    log = work / "workload.log"
    run([str(work / "obj/Vactivity"), *setup["plusargs"], f"+activity_vcd={trace}"], log, root)
    return trace, log


def check_log(log):
    lines = [line.strip() for line in Path(log).read_text().splitlines() if line.strip()]
    ends = [int(line.split()[2]) for line in lines if re.fullmatch(r"ACTIVITY END \d+", line)]
    lines = [line for line in lines if not line.startswith("ACTIVITY END")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Failure(f"the workload did not end on BENCH PASS; see {log}")
    if len(ends) != 1:
        raise Failure(f"{log} does not give the end of the run (ACTIVITY END)")
    return ends[0]


# ============================================================================
# Trace
# ============================================================================

def read_header(stream, path):
    """{full name: (code, width)}, and the line count"""
    scope, signals, count = [], {"$timescale": ("1ps", 0)}, 0
    skipping = timescale = False
    for line in stream:
        count += 1
        words = line.split()
        if not words:
            continue
        if timescale and words[0] != "$end":
            signals["$timescale"] = ("".join(word for word in words if word != "$end"), 0)
        if skipping:
            skipping = timescale = words[-1] != "$end"
        elif words[0] == "$scope" and len(words) == 4:
            scope.append(words[2])
        elif words[0] == "$upscope":
            if not scope:
                raise Failure(f"{path} line {count}: $upscope outside a scope")
            scope.pop()
        elif words[0] == "$var" and len(words) in (6, 7) and words[-1] == "$end":
            signals[".".join(scope + [words[4]])] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return signals, count
        elif words[0] == "$timescale":
            if len(words) > 2:
                signals["$timescale"] = ("".join(words[1:-1] if words[-1] == "$end" else words[1:]), 0)
            skipping = timescale = words[-1] != "$end"
        elif words[0] in ("$version", "$date", "$comment"):
            skipping = words[-1] != "$end"
        else:
            raise Failure(f"{path} line {count}: cannot read {line.strip()[:60]!r}")
    raise Failure(f"{path} ends before $enddefinitions")


def measure(trace, end_ps, setup, groups, macros, gates, codes):
    prefix = f"{setup['bench_top']}.dut."
    with open(trace) as stream:
        signals, number = read_header(stream, trace)

        def code(name):
            if prefix + name not in signals:
                return None
            return signals[prefix + name][0]

        clock = code(setup["clock"])
        state = code(f"{SEQUENCER}.{STATE_REG}")
        last_pass = code(f"{SEQUENCER}.{LAST_PASS}")
        for wanted, found in ((setup["clock"], clock), (f"{SEQUENCER}.{STATE_REG}", state), (f"{SEQUENCER}.{LAST_PASS}", last_pass)):
            if found is None:
                raise Failure(f"the trace has no {wanted}")

        order = sorted(groups)
        watched, words, members = {}, {}, []
        missing = []
        for index, group in enumerate(order):
            for net in groups[group]:
                found = code(net)
                if found is None:
                    missing.append(net)
                    continue
                watched.setdefault(found, set()).add(index)
                words.setdefault(found, set()).add(len(members))
                members.append((index, groups[group][net]))
        if missing:
            raise Failure(f"the trace lacks registers of the RTL ({len(missing)}): {', '.join(sorted(missing)[:5])}")
        macro_names = sorted(macros)
        enables = []
        for name in macro_names:
            found = code(f"{name}.ce_in")
            if found is None:
                raise Failure(f"the trace has no {name}.ce_in")
            enables.append(found)

        # A gate passes the edge when enable or test_enable is high while clk is low
        gate_codes, gate_pins, missing = [], [], []
        for name, _, _ in gates:
            pins = []
            for port in ("enable", "test_enable"):
                found = code(f"{name}.{port}")
                if found is None:
                    missing.append(f"{name}.{port}")
                    continue
                if found not in gate_codes:
                    gate_codes.append(found)
                pins.append(gate_codes.index(found))
            gate_pins.append(pins)
        if missing:
            raise Failure(f"the trace lacks clock gate enables ({len(missing)}): {', '.join(missing[:5])}")

        values = {}
        phase_of = {}
        for value, name in codes.items():
            phase_of[value] = STATE_PHASES[name]
        loads = [dict.fromkeys(PHASES, 0) for _ in order]
        enabled = [dict.fromkeys(PHASES, 0) for _ in macro_names]
        passes = [dict.fromkeys(PHASES, 0) for _ in gates]
        cycles = dict.fromkeys(PHASES, 0)
        touched, touched_words = set(), set()
        word_loads = [0] * len(members)
        clock_before = None
        time = None
        last_time = -1

        def phase_now():
            word = values.get(state)
            if word is None:
                return "other"
            kind = phase_of.get(int(word, 2))
            if kind is None:
                raise Failure(f"{SEQUENCER}.{STATE_REG} holds the unknown code {word} at {time} ps")
            if kind == "pass":
                return "last" if values.get(last_pass) == "1" else "merge"
            return kind

        def close_step():
            nonlocal clock_before
            clock_now = values.get(clock)
            if clock_before == "0" and clock_now == "1":
                phase = step_phase
                cycles[phase] += 1
                for index in touched:
                    loads[index][phase] += 1
                for index in touched_words:
                    word_loads[index] += 1
                for index, high in enumerate(step_enables):
                    if high == "1":
                        enabled[index][phase] += 1
                for index, pins in enumerate(gate_pins):
                    if any(step_gate_values[pin] == "1" for pin in pins):
                        passes[index][phase] += 1
            clock_before = clock_now
            touched.clear()
            touched_words.clear()

        needed = set(watched) | {clock, state, last_pass} | set(enables) | set(gate_codes)
        known = {found for found, _ in signals.values()}
        step_phase = "other"
        step_enables = [None] * len(enables)
        step_gate_values = [None] * len(gate_codes)
        for line in stream:
            number += 1
            head = line[:1]
            if head == "b":
                value, _, name = line[1:].rstrip("\n").partition(" ")
                if not name or not value or " " in name or value.strip("01xz"):
                    raise Failure(f"{trace} line {number}: cannot read {line.strip()[:60]!r}")
            elif head == "r":
                value, _, name = line[1:].rstrip("\n").partition(" ")
                try:
                    float(value)
                except ValueError:
                    raise Failure(f"{trace} line {number}: cannot read {line.strip()[:60]!r}")
            elif head and head in "01xz":
                value, name = head, line[1:].rstrip("\n")
                if not name or " " in name:
                    raise Failure(f"{trace} line {number}: cannot read {line.strip()[:60]!r}")
            elif head == "#":
                try:
                    stamp = int(line[1:])
                except ValueError:
                    raise Failure(f"{trace} line {number}: cannot read {line.strip()[:60]!r}")
                if stamp < last_time:
                    raise Failure(f"{trace} line {number}: time goes back to {stamp}")
                if time is not None:
                    close_step()
                time = last_time = stamp
                step_phase = phase_now()
                step_enables = [values.get(enable) for enable in enables]
                step_gate_values = [values.get(found) for found in gate_codes]
                continue
            elif line.startswith("$dumpvars") or line.startswith("$end") or not line.strip():
                continue
            else:
                raise Failure(f"{trace} line {number}: cannot read {line.strip()[:60]!r}")
            if name not in needed:
                if name not in known:
                    raise Failure(f"{trace} line {number}: no signal has the code {name!r}")
                continue
            if name in watched and name in values and values[name] != value:
                touched.update(watched[name])
                touched_words.update(words[name])
            values[name] = value
        if time is None:
            raise Failure(f"{trace} has no value changes")
        close_step()

    # A whole trace reaches the last clock edge before the end of the run
    unit = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", signals["$timescale"][0])
    if not unit:
        raise Failure(f"{trace} has the time scale {signals['$timescale'][0]!r}, which this script does not read")
    scale = int(unit[1]) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[unit[2]]
    if last_time * scale < end_ps - setup["period_ps"]:
        raise Failure(f"{trace} stops at {last_time * scale:.0f} ps, but the run ended at {end_ps} ps: the trace is cut")
    if not sum(cycles.values()):
        raise Failure(f"{trace} shows no rising edge of {setup['clock']}")
    # Bit-weighted mean of the load shares of a group's own registers
    total = sum(cycles.values())
    word_share = [0.0] * len(order)
    for (index, bits), count in zip(members, word_loads):
        word_share[index] += bits * count / total / sum(groups[order[index]].values())
    return order, loads, word_share, macro_names, enabled, passes, cycles


# ============================================================================
# Reports
# ============================================================================

def share(count, total):
    return count / total if total else 0.0


def write_reports(out, setup, groups, order, loads, word_share, macros, macro_names, enabled, gates, passes, cycles, latches):
    total = sum(cycles.values())
    rows = []
    for index, group in enumerate(order):
        bits = sum(groups[group].values())
        overall = share(sum(loads[index].values()), total)
        rows.append((group, group.split(".")[0] if "." in group else "top", bits,
                     [share(loads[index][phase], cycles[phase]) for phase in PHASES], overall,
                     [loads[index][phase] for phase in PHASES], word_share[index]))

    lines = ["\t".join(["group", "unit", "bits"] + [f"share_{phase}" for phase in PHASES] + ["share_all"]
                       + [f"loads_{phase}" for phase in PHASES] + ["loads_all", "share_words"])]
    for group, unit, bits, shares, overall, counts, words in rows:
        lines.append("\t".join([group, unit, str(bits)] + [f"{value:.4f}" for value in shares] + [f"{overall:.4f}"]
                               + [str(count) for count in counts] + [str(sum(counts)), f"{words:.4f}"]))
    lines.append("\t".join(["cycles", "", ""] + [""] * len(PHASES) + [""] + [str(cycles[phase]) for phase in PHASES] + [str(total), ""]))
    (out / "registers.tsv").write_text("\n".join(lines) + "\n")

    lines = ["\t".join(["macro", "cell"] + [f"enabled_{phase}" for phase in PHASES] + ["enabled_all"])]
    for index, name in enumerate(macro_names):
        lines.append("\t".join([name, macros[name]] + [f"{share(enabled[index][phase], cycles[phase]):.4f}" for phase in PHASES]
                               + [f"{share(sum(enabled[index].values()), total):.4f}"]))
    (out / "srams.tsv").write_text("\n".join(lines) + "\n")

    gate_rows = []
    for (name, bits, clocked_macros), counts in zip(gates, passes):
        gate_rows.append((name, bits, clocked_macros, [share(counts[phase], cycles[phase]) for phase in PHASES],
                          share(sum(counts.values()), total), [counts[phase] for phase in PHASES]))
    lines = ["\t".join(["gate", "unit", "bits", "macros"] + [f"share_{phase}" for phase in PHASES] + ["share_all"]
                       + [f"passes_{phase}" for phase in PHASES] + ["passes_all"])]
    for name, bits, clocked_macros, shares, overall, counts in gate_rows:
        lines.append("\t".join([name, name.split(".")[0] if "." in name else "top", str(bits), ",".join(clocked_macros)]
                               + [f"{value:.4f}" for value in shares] + [f"{overall:.4f}"]
                               + [str(count) for count in counts] + [str(sum(counts))]))
    (out / "gates.tsv").write_text("\n".join(lines) + "\n")

    all_bits = sum(row[2] for row in rows)
    idle_bits = sum(row[2] * (1 - row[4]) for row in rows)
    text = [
        f"Workload {setup['workload']}, {total} cycles of {setup['clock']}.",
        f"Phase from {SEQUENCER}.{STATE_REG}, read before each rising edge of {setup['clock']}:",
    ]
    passing = ", ".join(name for name, phase in STATE_PHASES.items() if phase == "pass")
    for phase in PHASES:
        states = ", ".join(name for name, kind in STATE_PHASES.items() if kind == phase)
        if phase in ("merge", "last"):
            states += f"; {passing} with {LAST_PASS} {'low' if phase == 'merge' else 'high'}"
        text.append(f"  {phase:<10} {states}")
    text += [
        "",
        "Phase        cycles",
    ]
    text += [f"{phase:<12} {cycles[phase]:>7}" for phase in PHASES]
    text += [
        "",
        f"{all_bits} flop bits in {len(rows)} register groups ({latches} latch bit{'' if latches == 1 else 's'} left out).",
        "A register counts as loaded in a cycle when its value changes at that edge. A load of",
        "the same value is not seen, so each share is a lower bound on the cycles that load.",
        f"On average {idle_bits:.0f} flop bits ({share(idle_bits, all_bits):.1%}) keep their value at an edge.",
        "Share of flop bits in groups that load, by phase: " + ", ".join(
            f"{phase} {share(sum(row[2] * row[3][index] for row in rows), all_bits):.3f}" for index, phase in enumerate(PHASES))
        + f", all {share(all_bits - idle_bits, all_bits):.3f}",
        "",
        "Register groups by bits x (1 - share), the flop bits clocked without a new value per cycle.",
        "A group with array words or generate copies loads in a cycle when any of them does; words",
        "gives the bit-weighted mean share of its own registers, as each would see its own gate.",
        "",
        f"{'group':<46} {'bits':>6} {'formation':>9} {'merge':>7} {'last':>7} {'other':>7} {'all':>7} {'idle bits':>9} {'words':>7}",
    ]
    for group, unit, bits, shares, overall, counts, words in sorted(rows, key=lambda row: -row[2] * (1 - row[4]))[:25]:
        text.append(f"{group:<46} {bits:>6} " + " ".join(f"{value:>{width}.3f}" for value, width in zip(shares, (9, 7, 7, 7)))
                    + f" {overall:>7.3f} {bits * (1 - overall):>9.0f} {words:>7.3f}")
    text += ["", "Units: flop bits and their share that loads, weighted by bits", "",
             f"{'unit':<22} {'bits':>6} {'formation':>9} {'merge':>7} {'last':>7} {'other':>7} {'all':>7}"]
    units = {}
    for group, unit, bits, shares, overall, counts, words in rows:
        entry = units.setdefault(unit, [0] + [0.0] * (len(PHASES) + 1))
        entry[0] += bits
        for index, value in enumerate(shares + [overall], 1):
            entry[index] += bits * value
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][0]):
        text.append(f"{unit:<22} {entry[0]:>6} " + " ".join(f"{value / entry[0]:>{width}.3f}" for value, width in
                                                             zip(entry[1:], (9, 7, 7, 7, 7))))
    text += ["", "SRAM macros: share of cycles with ce_in high", "",
             f"{'macro':<26} {'cell':<16} {'formation':>9} {'merge':>7} {'last':>7} {'other':>7} {'all':>7}"]
    for index, name in enumerate(macro_names):
        text.append(f"{name:<26} {macros[name]:<16} "
                    + " ".join(f"{share(enabled[index][phase], cycles[phase]):>{width}.3f}" for phase, width in zip(PHASES, (9, 7, 7, 7)))
                    + f" {share(sum(enabled[index].values()), total):>7.3f}")

    # Clock gates
    text += ["", f"Clock gates ({GATE} instances): share of cycles in which the gate passes the rising edge",
             f"of {setup['clock']}, with enable or test_enable high while {setup['clock']} is low before it. Clocks gives the flop",
             "bits on the gated clock, or the SRAM macro that it drives.", ""]
    if not gate_rows:
        text.append(f"The RTL has no {GATE} instances.")
    else:
        text.append(f"{'gate':<38} {'clocks':<22} {'formation':>9} {'merge':>7} {'last':>7} {'other':>7} {'all':>7}")
        for name, bits, clocked_macros, shares, overall, counts in gate_rows:
            clocks = ", ".join(([f"{bits} bits"] if bits else []) + clocked_macros)
            text.append(f"{name:<38} {clocks:<22} " + " ".join(f"{value:>{width}.3f}" for value, width in zip(shares, (9, 7, 7, 7)))
                        + f" {overall:>7.3f}")

        # Gates of the same instance name
        kinds = {}
        for row in gate_rows:
            kinds.setdefault(row[0].split(".")[-1], []).append(row)
        gated_bits = sum(row[1] for row in gate_rows)
        text += ["", f"{gated_bits} of {all_bits} flop bits are on gated clocks. Gates by instance name, with the mean",
                 "share weighted by flop bits (macro gates by gate):", "",
                 f"{'name':<22} {'gates':>5} {'bits':>6} {'formation':>9} {'merge':>7} {'last':>7} {'other':>7} {'all':>7}"]
        for kind, members in sorted(kinds.items(), key=lambda item: -sum(row[1] for row in item[1])):
            bits = sum(row[1] for row in members)
            weights = [row[1] if bits else 1 for row in members]
            means = [sum(weight * row[3][index] for weight, row in zip(weights, members)) / sum(weights) for index in range(len(PHASES))]
            means.append(sum(weight * row[4] for weight, row in zip(weights, members)) / sum(weights))
            text.append(f"{kind:<22} {len(members):>5} {bits:>6} " + " ".join(f"{value:>{width}.3f}" for value, width in
                                                                             zip(means, (9, 7, 7, 7, 7))))
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    return "\n".join(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register load shares and clock gate duty of the power workload, by epoch phase")
    parser.add_argument("--root", type=Path, default=ROOT, help="project folder (default: this checkout)")
    parser.add_argument("--out", type=Path, default=Path("build/activity"))
    parser.add_argument("--threads", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--trace", type=Path, help="read this trace instead of running the bench (needs --log)")
    parser.add_argument("--log", type=Path, help="the bench's output for --trace")
    parser.add_argument("--keep-trace", action="store_true", help="keep the trace of a fresh run (about 1.5 GB)")
    args = parser.parse_args()
    root = args.root.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        setup = settings(root)
        codes = state_codes(root)
        groups, macros, latches, _ = registers(root, setup, out)
        gates = clock_gates(root, setup, out)
        if args.trace:
            if not args.log:
                raise Failure("--trace needs --log, the bench's output of that run")
            trace, log = args.trace, args.log
        else:
            trace, log = simulate(root, setup, out, args.threads)
        end_ps = check_log(log)
        order, loads, word_share, macro_names, enabled, passes, cycles = measure(trace, end_ps, setup, groups, macros, gates, codes)
        summary = write_reports(out, setup, groups, order, loads, word_share, macros, macro_names, enabled, gates, passes,
                                cycles, latches)
        if not args.trace and not args.keep_trace:
            trace.unlink()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"activity: {error}", file=sys.stderr)
        print("ACTIVITY FAIL", file=sys.stderr)
        return 1
    print(summary)
    print(f"Tables in {out}/registers.tsv, {out}/srams.tsv and {out}/gates.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
