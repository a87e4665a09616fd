#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT        = Path(__file__).resolve().parent.parent
DESIGN      = "dedup_engine"
CHAINS      = 16
THREADS     = 4
SYNCS       = ("u_core_reset_sync.", "u_ctl_reset_sync.")
REPO_MODELS = {
    "ICGx1_ASAP7_75t_L":    "tb/models/icg_cell.sv",
    "ICGx5_ASAP7_75t_SL":   "tests/models/icg_cells.sv",
    "ICGx8DC_ASAP7_75t_SL": "tests/models/icg_cells.sv",
    "fakeram_256x128":      "tb/models/fakeram_256x128.sv",
    "fakeram7_64x256":      "tb/models/fakeram7_64x256.sv",
}
GATE_CELL   = "ICGx1_ASAP7_75t_L"
VT_LIBS     = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIB_GROUPS  = ("AO_{vt}_SS_nldm_211120.lib.gz",
               "INVBUF_{vt}_SS_nldm_220122.lib.gz",
               "OA_{vt}_SS_nldm_211120.lib.gz",
               "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
               "SEQ_{vt}_SS_nldm_220123.lib")

SCAN_FLOP   = re.compile(r"^SDF")
PLAIN_FLOP  = re.compile(r"^(DFF|DHL|DLL)")
BUFFER      = re.compile(r"^(BUF|HB\d)")
INVERTER    = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    # A timed-out tool is stopped with its own process group, make jobs included
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"tool not found: {command[0]}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {os.path.relpath(log, ROOT)}")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        raise CheckError(f"{command[0]} failed with status {status}, see {os.path.relpath(log, ROOT)}\n  "
                         + "\n  ".join(tail))


# ============================================================================
# Netlist
# ============================================================================
def write_netlist(database, netlist, work, timeout):
    # Physical-only masters have no function, so they stay out of the netlist
    script = work / "write_netlist.tcl"
    script.write_text(f"""read_db {database}
set physical {{}}
foreach master [concat {{*}}[lmap lib [[ord::get_db] getLibs] {{ $lib getMasters }}]] {{
  set signals 0
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr signals
    }}
  }}
  if {{$signals == 0 || [$master getType] in {{CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
      || [string match ENDCAP* [$master getType]]}} {{
    lappend physical [$master getName]
  }}
}}
puts "physical masters: $physical"
write_verilog -remove_cells $physical {netlist}
""")
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(script)],
        work / "write_netlist.log", timeout)
    if not netlist.exists():
        raise CheckError("openroad wrote no netlist")


def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

    def __init__(self, path):
        self.text = path.read_text()
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.buses = {}
        body = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        start = body.find(";") + 1
        for match in re.finditer(r"[^;]+;", body[start:]):
            statement = match.group(0)
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                declared = statement.split(None, 1)[1]
                bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", declared)
                if bus:
                    declared = declared[bus.end():]
                names = [plain(n) for n in re.findall(r"(\\\S+\s|[\w\[\]]+)\s*[,;]", declared)]
                if not names:
                    raise CheckError(f"cannot parse port declaration: {statement.strip()[:80]}")
                ports = self.inputs if keyword == "input" else self.outputs
                for name in names:
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        self.buses[name] = (high, low)
                        step = -1 if high >= low else 1
                        ports.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    else:
                        ports.append(name)
            elif keyword in ("wire", "endmodule", "module"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].rstrip(";").split("=", 1)
                self.alias[plain(left)] = plain(right)
            else:
                head = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", statement)
                if not head:
                    raise CheckError(f"cannot parse netlist statement: {statement.strip()[:80]}")
                pins = {pin: plain(net) for pin, net in self.PIN.findall(statement)}
                offset = start + match.start()
                self.instances[plain(head.group(2))] = {
                    "master": head.group(1),
                    "pins":   pins,
                    "span":   (offset, offset + len(statement)),
                }
        if not self.instances:
            raise CheckError("netlist has no instances")

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def rewired(self, edits):
        # Later statements first, so that the earlier spans stay valid
        text = self.text
        for name, pin, net in sorted(edits, key=lambda edit: -self.instances[edit[0]]["span"][0]):
            begin, end = self.instances[name]["span"]
            statement = re.sub(r"(\.%s\s*\()[^()]*(\))" % pin,
                               lambda match: match.group(1) + net + match.group(2), text[begin:end])
            text = text[:begin] + statement + text[end:]
        return text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# ============================================================================
# Chain walk
# ============================================================================
class Chains:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.sinks = {}
        self.drivers = {}
        for name, instance in netlist.instances.items():
            for pin, net in instance["pins"].items():
                if not net or "'" in net:
                    continue
                net = netlist.canonical(net)
                if pin in outputs[instance["master"]]:
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port in netlist.outputs:
            if port.startswith("scan_out["):
                self.ports.setdefault(netlist.canonical(port), []).append(port)

    def successors(self, net, polarity, depth=0):
        # Scan paths may pass through repair buffers and inverters
        found = []
        if depth > 64:
            raise CheckError(f"buffer tree deeper than 64 on net {net}")
        for port in self.ports.get(net, []):
            found.append(("port", port, polarity, []))
        for name, pin in self.sinks.get(net, []):
            master = self.netlist.instances[name]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, polarity, []))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                inverting = 1 if INVERTER.match(master) else 0
                out = self.netlist.instances[name]["pins"].get("Y")
                if not out:
                    continue
                for kind, target, parity, through in self.successors(self.netlist.canonical(out),
                                                                     polarity ^ inverting, depth + 1):
                    found.append((kind, target, parity, [name] + through))
        return found

    def walk(self, chain):
        result = {"flops": [], "buffers": 0, "inverters": 0, "polarity": 0, "end": None, "errors": []}
        net = self.netlist.canonical(f"scan_in[{chain}]")
        polarity = 0
        visited = set()
        while True:
            found = self.successors(net, polarity)
            if len(found) != 1:
                where = result["flops"][-1] if result["flops"] else f"scan_in[{chain}]"
                targets = ", ".join(f"{kind} {target}" for kind, target, _, _ in found) or "nothing"
                result["errors"].append(f"after {where} the scan path reaches {targets}")
                break
            kind, target, polarity, through = found[0]
            for name in through:
                if INVERTER.match(self.netlist.instances[name]["master"]):
                    result["inverters"] += 1
                else:
                    result["buffers"] += 1
            if kind == "port":
                result["end"] = target
                if target != f"scan_out[{chain}]":
                    result["errors"].append(f"ends on {target}")
                break
            if target in visited:
                result["errors"].append(f"loops back to {target}")
                break
            visited.add(target)
            result["flops"].append(target)
            if target.startswith(SYNCS):
                result["errors"].append(f"passes the synchronizer flop {target}")
            # Shifting, the scan flop stores SI and drives QN inverted
            polarity ^= 1
            net = self.netlist.canonical(self.netlist.instances[target]["pins"].get("QN", ""))
        result["polarity"] = polarity
        return result

    def last_stage(self, chain):
        # Trace scan_out back to the flop that drives it
        net = self.netlist.canonical(f"scan_out[{chain}]")
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            master = self.netlist.instances[name]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.netlist.canonical(self.netlist.instances[name]["pins"].get("A", ""))
                continue
            return name
        return None


# ============================================================================
# Cell models
# ============================================================================
def write_models(masters, models, work, timeout):
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    flavours = sorted({m.rsplit("_", 1)[-1] for m in masters if "_ASAP7_75t_" in m})
    script = []
    for flavour in flavours:
        if flavour not in VT_LIBS:
            raise CheckError(f"no Liberty views for cells ending _{flavour}")
        for group in LIB_GROUPS:
            path = library / ("asap7sc7p5t_" + group.format(vt=VT_LIBS[flavour]))
            if not path.exists():
                raise CheckError(f"Liberty file missing: {path}")
            script.append(f"read_liberty -ignore_miss_func {path}")
    everything = work / "liberty_models.v"
    script.append(f"write_verilog -noattr {everything}")
    (work / "models.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "models.ys")], work / "models.log", timeout)

    # Keep the used cells, each with every output driven
    outputs = {}
    for master, model in REPO_MODELS.items():
        text = (ROOT / model).read_text()
        outputs[master] = set(re.findall(r"output\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", text))
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", everything.read_text(), flags=re.S | re.M):
        modules[re.match(r"module (\S+?)\(", block).group(1)] = block
    kept = []
    for master in sorted(masters):
        if master in REPO_MODELS:
            continue
        # The flow sizes the RTL's clock gates up to other ICG cells, which
        # take the RTL gate's model under their own name
        if master.startswith("ICG"):
            gate = (ROOT / REPO_MODELS[GATE_CELL]).read_text()
            block = re.search(r"^module .*?^endmodule\n", gate, flags=re.S | re.M).group(0)
            kept.append(block.replace(f"module {GATE_CELL} (", f"module {master} (", 1))
            outputs[master] = outputs[GATE_CELL]
            continue
        block = modules.get(master)
        if block is None:
            raise CheckError(f"no functional model for {master}")
        outputs[master] = set(re.findall(r"^\s*output (\w+);", block, flags=re.M))
        for output in outputs[master]:
            if not re.search(rf"^\s*assign {output} =", block, flags=re.M):
                raise CheckError(f"model of {master} leaves {output} undriven")
        kept.append(block)
    models.write_text("".join(kept))
    return outputs


# ============================================================================
# Bench
# ============================================================================
def write_bench(netlist, bench, cycles):
    tied = {"clk", "rst_n", "ctl_rst_n", "scan_en"} | {f"scan_in[{i}]" for i in range(CHAINS)}
    connections = ["    .clk       (clk)", "    .rst_n     (rst_n)",
                   "    .ctl_rst_n (ctl_rst_n)", "    .scan_en   (scan_en)"]
    # A port bus is joined whole, a split bit by its escaped name
    for name in ("scan_in", "scan_out"):
        if name in netlist.buses:
            if netlist.buses[name] != (CHAINS - 1, 0):
                raise CheckError(f"{name} is [{netlist.buses[name][0]}:{netlist.buses[name][1]}], not [{CHAINS - 1}:0]")
            connections.append(f"    .{name}({name})")
        else:
            for chain in range(CHAINS):
                connections.append(f"    .{escaped(f'{name}[{chain}]')}({name}[{chain}])")
    tied_buses = {"scan_in"}
    for port in netlist.inputs:
        bus = port.split("[", 1)[0]
        if bus in netlist.buses:
            if bus not in tied_buses:
                tied_buses.add(bus)
                connections.append(f"    .{bus}('0)")
        elif port not in tied:
            connections.append(f"    .{escaped(port)}(1'b0)")
    ports = ",\n".join(connections)
    bench.write_text(f"""// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift random data through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        ctl_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [63:0] random;
  integer      trace;
  integer      cycle;
  string       trace_name;

  always #5 clk = ~clk;

  {DESIGN} dut (
{ports}
  );

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "no +trace file given");
    end
    trace = $fopen(trace_name, "w");
    random = 64'h9e37_79b9_7f4a_7c15;
    scan_in = 16'h0000;

    // Joint reset, then shift
    scan_en = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);

    // Scan_out is sampled before the new scan_in is applied, so a chain of
    // N flops returns the bit of line t on line t + N.
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      random = random ^ (random << 13);
      random = random ^ (random >> 7);
      random = random ^ (random << 17);
      $fwrite(trace, "%b %b\\n", random[15:0], scan_out);
      scan_in = random[15:0];
    end
    $fclose(trace);
    $finish;
  end

endmodule
""")


def simulate(simulator, sources, work, trace, timeout):
    if simulator == "verilator":
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                   "--top-module", "scan_shift_tb", "-Mdir", str(build), "-o", "scan_shift_tb",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
        run(command + [str(s) for s in sources], work / "compile.log", timeout)
        binary = [str(build / "scan_shift_tb")]
    else:
        image = work / "scan_shift_tb.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(s) for s in sources],
            work / "compile.log", timeout)
        binary = ["vvp", "-n", str(image)]
    run(binary + [f"+trace={trace}"], work / "simulate.log", timeout)


# ============================================================================
# Trace check
# ============================================================================
def read_trace(trace, cycles):
    if not trace.exists():
        raise CheckError("the simulation wrote no trace")
    words = trace.read_text().split()
    if len(words) != 2 * cycles or any(len(word) != CHAINS for word in words):
        raise CheckError(f"trace is not {cycles} lines of two {CHAINS}-bit words")
    sent = ["".join(word[CHAINS - 1 - chain] for word in words[0::2]) for chain in range(CHAINS)]
    seen = ["".join(word[CHAINS - 1 - chain] for word in words[1::2]) for chain in range(CHAINS)]
    return sent, seen


def find_delays(sent, seen, window):
    # Every delay and polarity at which scan_out repeats scan_in over the whole trace
    flipped = sent.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(0, len(seen) - window + 1):
        if seen[delay:] == sent[:len(seen) - delay]:
            matches.append((delay, 0))
        if seen[delay:] == flipped[:len(seen) - delay]:
            matches.append((delay, 1))
    return matches


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a database.")
    parser.add_argument("database", nargs="?",
                        default=os.environ.get("SCAN_SHIFT_DB", f"build/final/{DESIGN}.odb"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--break-chain", nargs="?", const="swap", choices=("swap", "cut"),
                        help="damage chain 3 on purpose: swap two SI nets in the simulated netlist "
                             "only, or cut the chain before the walk")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    parser.add_argument("--work", help="work folder, default build/scan_shift/<stage>")
    args = parser.parse_args()

    started = time.time()
    database = (ROOT / args.database).resolve()
    stage = database.parent.name + (f"_break_{args.break_chain}" if args.break_chain else "")
    work = Path(os.path.abspath(args.work)) if args.work else ROOT / "build/scan_shift" / stage
    report = work / "report.txt"
    lines = [f"Scan shift of {args.database}", ""]
    failures = []

    try:
        check(args, database, work, lines, failures)
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        traceback.print_exc()
        failures.append(f"the check stopped on {error!r}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"Result: {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    work.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {os.path.relpath(report, ROOT)}")
    return 1 if failures else 0


def check(args, database, work, lines, failures):
    # Tools and inputs
    for tool in ("openroad", "yosys") + (("verilator",) if args.simulator == "verilator" else ("iverilog", "vvp")):
        if shutil.which(tool) is None:
            raise CheckError(f"tool not found: {tool}")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    if not database.exists():
        raise CheckError(f"database not found: {args.database}")
    for model in REPO_MODELS.values():
        if not (ROOT / model).exists():
            raise CheckError(f"model not found: {model}")
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "trace.txt", f"{DESIGN}.v", "cell_models.v"):
        (work / stale).unlink(missing_ok=True)

    # Netlist and chain walk
    netlist_path = work / f"{DESIGN}.v"
    write_netlist(database, netlist_path, work, args.timeout)
    netlist = Netlist(netlist_path)
    for port in ["clk", "rst_n", "ctl_rst_n", "scan_en"] + [f"scan_in[{i}]" for i in range(CHAINS)]:
        if port not in netlist.inputs:
            raise CheckError(f"netlist has no input {port}")
    masters = {instance["master"] for instance in netlist.instances.values()}
    models = work / "cell_models.v"
    outputs = write_models(masters, models, work, args.timeout)

    if args.break_chain == "cut":
        chain_flops = Chains(netlist, outputs).walk(3)["flops"]
        if len(chain_flops) < 3:
            raise CheckError("chain 3 is too short to cut")
        broken = chain_flops[len(chain_flops) // 2]
        netlist_path.write_text(netlist.rewired([(broken, "SI", "1'b0")]))
        netlist = Netlist(netlist_path)
        lines.append(f"Broken on purpose: SI of {broken} tied low")

    chains = Chains(netlist, outputs)
    walks = [chains.walk(chain) for chain in range(CHAINS)]
    scan_flops = sorted(n for n, i in netlist.instances.items() if SCAN_FLOP.match(i["master"]))
    plain_flops = sorted(n for n, i in netlist.instances.items() if PLAIN_FLOP.match(i["master"]))
    chained = [flop for walk in walks for flop in walk["flops"]]

    for chain, walk in enumerate(walks):
        for error in walk["errors"]:
            failures.append(f"chain {chain} {error}")
        if not walk["flops"]:
            failures.append(f"chain {chain} is empty")
        last = chains.last_stage(chain)
        if last is None:
            failures.append(f"scan_out[{chain}] is not driven by a flop")
        elif last.startswith(SYNCS):
            failures.append(f"chain {chain} ends on the synchronizer flop {last}")
        elif walk["flops"] and walk["end"] and last != walk["flops"][-1]:
            failures.append(f"scan_out[{chain}] is driven by {last}, not by the chain's last flop")
    if len(chained) != len(scan_flops):
        failures.append(f"chain lengths add up to {len(chained)}, the netlist has {len(scan_flops)} scan flops")
    if len(set(chained)) != len(chained):
        failures.append("a flop appears in two chains")
    unchained = sorted(set(scan_flops) - set(chained))
    if unchained:
        failures.append(f"{len(unchained)} scan flops are in no chain, {', '.join(unchained[:3])} among them")
    for flop in scan_flops:
        if flop.startswith(SYNCS):
            failures.append(f"synchronizer flop {flop} is scanned")
    for flop in plain_flops:
        if not flop.startswith(SYNCS):
            failures.append(f"flop {flop} has no scan")
    syncs = [flop for flop in plain_flops if flop.startswith(SYNCS)]
    lines.append(f"Scan flops {len(scan_flops)}, in chains {len(chained)}, "
                 f"unscanned synchronizer flops {len(syncs)}")

    # Swap two SI nets of chain 3 in the simulated copy only
    if args.break_chain == "swap":
        flops = walks[3]["flops"]
        if len(flops) < 3:
            raise CheckError("chain 3 is too short to swap")
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        first_net = netlist.instances[first]["pins"]["SI"]
        second_net = netlist.instances[second]["pins"]["SI"]
        netlist_path.write_text(netlist.rewired([(first, "SI", escaped(second_net)),
                                                 (second, "SI", escaped(first_net))]))
        netlist = Netlist(netlist_path)
        lines.append(f"Broken on purpose: SI nets of {first} and {second} swapped in the simulated netlist")

    # Bench and simulation
    longest = max([len(walk["flops"]) for walk in walks] + [-(-len(scan_flops) // CHAINS)])
    cycles = 2 * longest + 512
    bench = work / "scan_shift_tb.sv"
    write_bench(netlist, bench, cycles)
    sources = [bench, netlist_path, models] + [ROOT / m for m in sorted(set(REPO_MODELS.values()))]
    trace = work / "trace.txt"
    simulate(args.simulator, sources, work, trace, args.timeout)
    sent, seen = read_trace(trace, cycles)
    lines.append(f"Shifted {cycles} cycles with scan_en high, {args.simulator}")
    lines.append("")

    # Per-chain results
    header = f"{'chain':>5}  {'length':>6}  {'buffers':>7}  {'inverters':>9}  {'polarity':>8}  {'shifted':>14}  result"
    lines.append(header)
    lines.append("-" * len(header))
    for chain, walk in enumerate(walks):
        length = len(walk["flops"])
        polarity = "inverted" if walk["polarity"] else "true"
        matches = find_delays(sent[chain], seen[chain], window=256)
        shifted = ", ".join(f"{d} {'inverted' if p else 'true'}" for d, p in matches) or "no match"
        good = (not walk["errors"] and length > 0 and matches == [(length, walk["polarity"])])
        if not good and not walk["errors"]:
            failures.append(f"chain {chain} walked {length} {polarity}, shifted {shifted}")
        lines.append(f"{chain:>5}  {length:>6}  {walk['buffers']:>7}  {walk['inverters']:>9}  "
                     f"{polarity:>8}  {shifted:>14}  {'pass' if good else 'FAIL'}")


if __name__ == "__main__":
    sys.exit(main())
