#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 40
PATTERN_MARGIN = 300
MINIMUM_COMPARED = 256
THREADS = 2
TIMEOUT_S = 900

CHAIN_CLOCKS = {
    "stripe": ["clk"] * 4,
    "top": ["clk"] * 7 + ["hclk"],
}
UNSCANNED_CLOCKS = {"stripe": set(), "top": {"tck"}}

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))", re.S)


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        direction, msb, lsb = self.declared.get(name, ("wire", None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b%d" % ((value >> i) & 1) for i in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base]
    if per_digit is None:
        value = int(digits)
        binary = format(value, "b")
    else:
        binary = ""
        for digit in digits:
            if digit in "xz?":
                binary += digit.replace("?", "z") * per_digit
            else:
                binary += format(int(digit, 16), "0%db" % per_digit)
    width = int(width) if width else 32
    binary = binary.rjust(width, "0")[-width:]
    return ["1'b" + b for b in binary]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif word:
            tokens.append(("word", word))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    modules = {}
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure("%s: unexpected end of file" % path)
        kind, value = tokens[position]
        if expected is not None and value != expected:
            raise Failure("%s: expected '%s', found '%s' (token %d)" % (path, expected, value, position))
        position += 1
        return value

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while peek() != "}":
                bits += expression(module)
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        kind = tokens[position][0]
        if kind == "number":
            return constant_bits(take())
        name = take()
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                step = -1 if first >= last else 1
                return ["%s[%d]" % (name, i) for i in range(first, last + step, step)]
            take("]")
            return ["%s[%d]" % (name, first)]
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.ports.append(take())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = take()
                    if keyword != "wire" or name not in module.declared:
                        module.declared[name] = (keyword, msb, lsb)
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(keyword, take())
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance.name] = instance
        take("endmodule")
        modules[module.name] = module
    return modules


def read_cell_pins(paths):
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*)")
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"^\s*module\s+(\w+)", line)
            if start:
                cell = start.group(1)
                cells[cell] = {}
                continue
            match = declaration.match(line)
            if cell and match:
                direction, msb, lsb, names = match.groups()
                for name in re.findall(r"\w+", names):
                    cells[cell][name] = (direction, msb and int(msb), lsb and int(lsb))
    return cells


def pin_bits(pins, pin, count):
    msb, lsb = pins.get(pin, (None, None, None))[1:]
    if msb is None:
        return [pin] if count == 1 else ["%s[%d]" % (pin, i) for i in range(count - 1, -1, -1)]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (pin, i) for i in range(msb, lsb + step, step)]


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.drivers = {}
        for name, (direction, msb, lsb) in module.declared.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)
        for instance in module.instances.values():
            pins = cells.get(instance.cell)
            if pins is None:
                raise Failure("no model gives the pins of cell %s (instance %s)" % (instance.cell, instance.name))
            for pin, nets in instance.pins.items():
                for pin_bit, net in zip(pin_bits(pins, pin, len(nets)), nets):
                    if pins.get(re.sub(r"\[\d+\]$", "", pin_bit), ("input",))[0] == "output":
                        self.drivers[net] = ("pin", instance, pin_bit)

    def source(self, net, through_clock_gates=False):
        inverted = 0
        for _ in range(100000):
            if re.match(r"\d+'", net):
                return ("constant", net), inverted
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inverted
            if driver[0] == "port":
                return driver, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            if BUFFER.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
                inverted ^= 1
            elif through_clock_gates and CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                return ("pin", instance.name, pin), inverted
        return ("loop", net), inverted


def describe(node):
    if node[0] == "pin":
        return "%s/%s" % (node[1], node[2])
    return "%s %s" % node


class ChainTrace:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.clocks = set()
        self.complete = False
        self.problems = []


def trace_level(design, chain_count, stripes=None):
    module = design.module
    flops = [i for i in module.instances.values() if SCAN_FLOP.match(i.cell)]
    stripe_instances = [i for i in module.instances.values() if stripes and i.cell == stripes["module"]]
    problems = []

    # every chain consumer by its traced source
    successors = {}
    unenabled = []
    for flop in flops:
        node, inverted = design.source(flop.pins["SCD"][0])
        successors.setdefault(node, []).append((("flop", flop), inverted))
        enable, enable_inverted = design.source(flop.pins["SCE"][0])
        if enable != ("port", "scan_en") or enable_inverted:
            unenabled.append("%s (from %s)" % (flop.name, describe(enable)))
    if unenabled:
        problems.append("%d scan flip-flops with SCE not on scan_en, e.g. %s" % (len(unenabled), unenabled[0]))
    for instance in stripe_instances:
        for k, net in enumerate(reversed(instance.pins["scan_in"])):
            node, inverted = design.source(net)
            successors.setdefault(node, []).append((("stripe", instance, k), inverted))
    for k in range(chain_count):
        node, inverted = design.source("scan_out[%d]" % k)
        successors.setdefault(node, []).append((("output", k), inverted))

    def clock_of(net):
        node = design.source(net, through_clock_gates=True)[0]
        return node[1] if node[0] == "port" else describe(node)

    chains = []
    visited = set()
    for i in range(chain_count):
        chain = ChainTrace(i)
        chains.append(chain)
        node = ("port", "scan_in[%d]" % i)
        while True:
            following = successors.get(node, [])
            if len(following) != 1:
                reason = "ends" if not following else "forks to %d scan inputs" % len(following)
                chain.problems.append("chain %s at %s after %d flip-flops" % (reason, describe(node), chain.length))
                break
            (kind, *where), inverted = following[0]
            chain.inverted ^= inverted
            if kind == "flop":
                flop = where[0]
                if flop.name in visited:
                    chain.problems.append("chain loops at %s" % flop.name)
                    break
                visited.add(flop.name)
                chain.length += 1
                chain.clocks.add(clock_of(flop.pins["CLK"][0]))
                node = ("pin", flop.name, "Q")
            elif kind == "stripe":
                instance, k = where
                if k != i:
                    chain.problems.append("chain enters %s/scan_in[%d]" % (instance.name, k))
                    break
                segment = stripes["chains"][k]
                chain.length += segment.length
                chain.inverted ^= segment.inverted
                chain.clocks.add(clock_of(instance.pins["clk"][0]))
                node = ("pin", instance.name, "scan_out[%d]" % k)
            else:
                if where[0] != i:
                    chain.problems.append("chain reaches scan_out[%d]" % where[0])
                else:
                    chain.complete = True
                break

    # flip-flops off every chain and flip-flops left unscanned
    total = len(flops) + len(stripe_instances) * (stripes["flops"] if stripes else 0)
    unchained = [f.name for f in flops if f.name not in visited]
    if unchained:
        problems.append("%d scan flip-flops on no chain, e.g. %s" % (len(unchained), ", ".join(unchained[:3])))
    unscanned = {}
    for instance in module.instances.values():
        if PLAIN_FLOP.match(instance.cell):
            clock = clock_of(instance.pins["CLK"][0])
            unscanned[clock] = unscanned.get(clock, 0) + 1
    return {
        "chains": chains,
        "flops": total,
        "own_flops": len(flops),
        "stripes": len(stripe_instances),
        "unscanned": unscanned,
        "problems": problems,
    }


def testbench(module, chain_count, cycles):
    held_high = {"rst_n", "hresetn", "scan_en", "scan_mode"}
    clocks = {"clk", "hclk"}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        direction, msb, lsb = module.declared[port]
        width = "" if msb is None else "[%d:%d] " % (msb, lsb)
        lines.append("  %s %s%s;" % ("wire" if direction == "output" else "reg", width, port))
        connections.append("    .%s(%s)" % (port, port))
    lines.append("  reg [%d:0] pattern [0:%d];" % (chain_count - 1, cycles - 1))
    lines.append("  integer cycle;")
    lines.append("")
    lines.append("  %s dut (\n%s\n  );" % (module.name, ",\n".join(connections)))
    lines.append("")
    lines.append("  initial begin")
    for port in module.ports:
        if module.declared[port][0] == "input":
            value = "'1" if port in held_high else "'0"
            lines.append("    %s = %s;" % (port, value))
    lines.append('    $readmemb("patterns.txt", pattern);')
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      #%d;" % (PERIOD_NS // 2 - 5))
    lines.append('      $display("shift %0d %b", cycle, scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #5;")
    for clock in sorted(clocks & set(module.ports)):
        lines.append("      %s = 1'b1;" % clock)
    lines.append("      #%d;" % (PERIOD_NS // 2))
    for clock in sorted(clocks & set(module.ports)):
        lines.append("      %s = 1'b0;" % clock)
    lines.append("    end")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def find_delay(sent, seen, limit):
    for delay in range(0, limit + 1):
        for polarity in (0, 1):
            compared = 0
            for t in range(len(sent) - delay):
                got = seen[t + delay]
                if got not in "01" or int(got) != sent[t] ^ polarity:
                    break
                compared += 1
            else:
                if compared >= MINIMUM_COMPARED:
                    return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a netlist")
    parser.add_argument("level", choices=["stripe", "top"])
    parser.add_argument("netlists", nargs="+", help="stripe: NETLIST; top: TOP_NETLIST STRIPE_NETLIST")
    parser.add_argument("-o", "--output", help="report folder (default build/scan_sim/LEVEL)")
    arguments = parser.parse_args()
    started = time.time()

    expected = 1 if arguments.level == "stripe" else 2
    if len(arguments.netlists) != expected:
        parser.error("%s takes %d netlist(s)" % (arguments.level, expected))
    netlists = [Path(n).resolve() for n in arguments.netlists]
    folder = Path(arguments.output or ROOT / "build" / "scan_sim" / arguments.level).resolve()

    # tools and models
    liberty = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    clock_gate = ROOT / "tests" / "scan_shift_clock_gate.v"
    memory_models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    for path in netlists + [liberty, clock_gate]:
        if not path.is_file():
            raise Failure("missing file %s" % path)
    if not memory_models:
        raise Failure("no SRAM models in tb/models")
    for tool in ("yosys", "verilator", "make"):
        if shutil.which(tool) is None:
            raise Failure("missing tool %s" % tool)
    folder.mkdir(parents=True, exist_ok=True)

    # cell models from the Liberty functions; the clock gate has none there
    cell_models = folder / "cells.v"
    command = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, cell_models)
    cell_run = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True)
    if cell_run.returncode != 0 or not cell_models.is_file():
        raise Failure("yosys could not write the cell models: %s" % cell_run.stderr.strip()[-300:])
    model_files = [cell_models, clock_gate] + memory_models
    cells = read_cell_pins(model_files)

    # netlist trace
    stripe = None
    if arguments.level == "top":
        stripe_modules = read_netlist(netlists[1])
        if "tex_stripe" not in stripe_modules:
            raise Failure("%s holds no module tex_stripe" % netlists[1])
        stripe_design = Design(stripe_modules["tex_stripe"], cells)
        stripe_trace = trace_level(stripe_design, 4)
        failed = [c for c in stripe_trace["chains"] if not c.complete] or stripe_trace["problems"]
        if failed:
            raise Failure("the partition netlist's own chains do not trace: %s" % (
                "; ".join(stripe_trace["problems"] + sum((c.problems for c in stripe_trace["chains"]), []))))
        stripe = {"module": "tex_stripe", "chains": stripe_trace["chains"], "flops": stripe_trace["flops"]}
        cells["tex_stripe"] = {p: d for p, d in stripe_modules["tex_stripe"].declared.items() if d[0] != "wire"}
    top_modules = read_netlist(netlists[0])
    top_name = "tex_stripe" if arguments.level == "stripe" else "tex_top"
    if top_name not in top_modules:
        raise Failure("%s holds no module %s" % (netlists[0], top_name))
    module = top_modules[top_name]
    chain_count = len(module.bits("scan_in"))
    if chain_count != len(CHAIN_CLOCKS[arguments.level]):
        raise Failure("%s has %d scan inputs, expected %d" % (top_name, chain_count, len(CHAIN_CLOCKS[arguments.level])))
    trace = trace_level(Design(module, cells), chain_count, stripe)
    traced_at = time.time()

    # patterns and bench
    known = [c.length for c in trace["chains"]]
    cycles = max(known + [1]) + PATTERN_MARGIN
    generator = random.Random(2024)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    with open(folder / "patterns.txt", "w") as patterns:
        for t in range(cycles):
            patterns.write("".join(str(sent[i][t]) for i in reversed(range(chain_count))) + "\n")
    (folder / "scan_shift_tb.v").write_text(testbench(module, chain_count, cycles))

    # Each partition is verilated once as a block of its own; flat, the top took half as long again.
    sources = [str(folder / "scan_shift_tb.v")] + [str(n) for n in netlists] + [str(m) for m in model_files]
    options = []
    if arguments.level == "top":
        (folder / "blocks.vlt").write_text('`verilator_config\nhier_block -module "tex_stripe"\n')
        options = ["--hierarchical", str(folder / "blocks.vlt")]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", str(folder / "obj")] + options + sources
    shutil.rmtree(folder / "obj", ignore_errors=True)
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure("verilator ran past %d s" % TIMEOUT_S)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [l for l in (build.stdout + build.stderr).splitlines() if "%Error" in l or "error:" in l]
        raise Failure("verilator failed: %s" % "; ".join(errors[:5]))
    built_at = time.time()
    try:
        run = subprocess.run([str(folder / "obj" / "Vscan_shift_tb")], cwd=folder, capture_output=True, text=True,
                             timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure("simulation ran past %d s" % TIMEOUT_S)
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "shift done" not in run.stdout:
        raise Failure("simulation ended early (exit %d), see %s" % (run.returncode, folder / "simulation.log"))
    seen = [[] for _ in range(chain_count)]
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            for i in range(chain_count):
                seen[i].append(fields[2][chain_count - 1 - i].lower())
    simulated_at = time.time()

    # verdict per chain
    report = []
    failed = False
    report.append("%-6s %-6s %8s %10s  %s" % ("chain", "clock", "length", "simulated", "result"))
    for chain in trace["chains"]:
        i = chain.index
        delay, polarity = find_delay(sent[i], "".join(seen[i]), cycles - MINIMUM_COMPARED)
        problems = list(chain.problems)
        clock = "+".join(sorted(chain.clocks)) or "-"
        if delay is None:
            stuck = set(seen[i][-MINIMUM_COMPARED:])
            problems.append("scan_out[%d] shows no delayed copy of the pattern (last values: %s)" % (
                i, "/".join(sorted(stuck))))
        elif chain.complete and (delay != chain.length or polarity != chain.inverted):
            problems.append("simulated delay %d%s, traced length %d%s" % (
                delay, " inverted" if polarity else "", chain.length, " inverted" if chain.inverted else ""))
        if chain.clocks != {CHAIN_CLOCKS[arguments.level][i]}:
            problems.append("clocked by %s, expected %s" % (clock, CHAIN_CLOCKS[arguments.level][i]))
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        report.append("%-6d %-6s %8d %10s  %s" % (i, clock, chain.length, "-" if delay is None else delay, verdict))
        report += ["       %s" % p for p in problems]

    # every scan flip-flop on exactly one chain
    chained = sum(c.length for c in trace["chains"])
    report.append("")
    report.append("scan flip-flops in the netlist: %d (%d own%s)" % (
        trace["flops"], trace["own_flops"],
        ", %d in each of %d partitions" % (stripe["flops"], trace["stripes"]) if stripe else ""))
    report.append("flip-flops on the chains: %d" % chained)
    if chained != trace["flops"]:
        failed = True
        report.append("FAIL: the chains hold %d flip-flops, the netlist %d" % (chained, trace["flops"]))
    for problem in trace["problems"]:
        failed = True
        report.append("FAIL: %s" % problem)
    for clock, count in sorted(trace["unscanned"].items()):
        allowed = clock in UNSCANNED_CLOCKS[arguments.level]
        failed |= not allowed
        report.append("%sunscanned flip-flops on %s: %d" % ("" if allowed else "FAIL: ", clock, count))
    report.append("cycles shifted: %d at %d ns" % (cycles, PERIOD_NS))
    report.append("time: trace %.0f s, build %.0f s, simulation %.0f s, total %.0f s" % (
        traced_at - started, built_at - traced_at, simulated_at - built_at, time.time() - started))
    report.append("scan shift %s: %s" % (arguments.level, "FAIL" if failed else "PASS"))
    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print("scan shift FAIL: %s" % failure)
        sys.exit(1)
