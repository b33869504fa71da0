#!/usr/bin/env python3
# Clock crossing report with routed delays

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

CLOCK_BUFFERS = {
    "DCCA": ["CLKI"],
    "DCSC": ["CLK0", "CLK1"],
    "ECLKSYNCB": ["ECLKI"],
    "TRELLIS_ECLKBUF": ["ECLKI"],
    "ECLKBRIDGECS": ["CLK0", "CLK1"],
    "CLKDIVF": ["CLKI"],
}
PLL_TYPES = {"EHXPLLL"}
IOLOGIC_TYPES = {"IOLOGIC", "SIOLOGIC"}
IOLOGIC_PAD_PINS = {"IOLDO", "IOLTO", "PADDI", "DI", "ECLK", "CLK"}
COMBINATIONAL_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21"}
IGNORED_TYPES = {"TRELLIS_IO", "GSR", "SGSR"} | set(CLOCK_BUFFERS) | PLL_TYPES


class NetlistError(Exception):
    pass


class WaiverError(Exception):
    pass


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_waivers(path, design):
    """Waivers of one design, each checked for its reason and assertion."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise WaiverError(f"cannot read {path}: {error.strerror}")
    waivers, others = [], 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 5 or not all(fields):
            raise WaiverError(f"{where}: expected design | signal | destination clock | assertion | reason")
        top, signal, clock, assertion, reason = fields
        match = re.fullmatch(r"(\S+) in (\S+)", assertion)
        if not match:
            raise WaiverError(f"{where}: the assertion must read NAME in PATH")
        if not reason.endswith(".") or re.search(r"[.;] [A-Z]", reason.rstrip(".")):
            raise WaiverError(f"{where}: the reason must be one sentence")
        name, source = match.groups()
        try:
            with open(os.path.join(ROOT, source)) as handle:
                found = name in handle.read()
        except OSError:
            found = False
        if not found:
            raise WaiverError(f"{where}: assertion {name} not found in {source}")
        if top != design:
            others += 1
            continue
        waivers.append({"where": where, "signal": signal, "clock": clock, "assertion": name,
                        "reason": reason, "used": 0})
    return waivers, others


def apply_waivers(table, waivers):
    """Mark failing crossings that a waiver covers. Passing ones are never waived."""
    for entry in table:
        if entry["result"] == "pass":
            continue
        for waiver in waivers:
            if fnmatch.fnmatchcase(entry["destination"], waiver["clock"]) and all(
                    fnmatch.fnmatchcase(name, waiver["signal"]) for name in entry["names"]):
                problem = entry["result"].removeprefix("FAIL: ")
                entry["result"] = f"waived ({problem}): {waiver['reason']}"
                waiver["used"] += 1
                break


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules")
        if not modules:
            raise NetlistError("no modules")
        self.module_name, module = next(iter(modules.items()))
        # nextpnr renames the top module, so name the design after its source file
        source = str(module.get("attributes", {}).get("src", "")).split(":")[0]
        self.design = os.path.splitext(os.path.basename(source))[0] if source else self.module_name
        if "cells" not in module or "netnames" not in module:
            raise NetlistError("module has no cells or netnames")
        self.cells = module["cells"]
        self.port_bits = {bit for port in module.get("ports", {}).values()
                          for bit in port.get("bits", []) if isinstance(bit, int)}
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                if len(bits) != 1 or not isinstance(bits[0], int):
                    continue
                if directions.get(pin) == "output":
                    self.driver[bits[0]] = (name, pin)
                elif directions.get(pin) == "input":
                    self.sinks[bits[0]].append((name, pin))
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                self.names[bit].append((net.get("hide_name", 0), label))

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) == 1 and isinstance(bits[0], int):
            return bits[0]
        return None

    def name(self, bit):
        # Prefer names from the source over those that synthesis made up
        labels = sorted(self.names.get(bit, []), key=lambda item: (
            item[0], bool(re.search(r"\$|_LUT4_|_TRELLIS_|_CCU2C_|_DPRAM|_PFUMX_|_L6MUX", item[1])), len(item[1])))
        return labels[0][1] if labels else f"net {bit}"

    def all_names(self, bit):
        return [label for _, label in self.names.get(bit, [])]

    def type(self, cell):
        return self.cells[cell]["type"]

    def param(self, cell, key):
        return str(self.cells[cell].get("parameters", {}).get(key, "")).strip()


def ram_port(netlist, cell, pin):
    # At 36 bits the RAM is pseudo dual port: both data buses are written on
    # CLKA and both output buses are read on CLKB, whatever their letter
    wide = any(int(netlist.param(cell, key) or 0, 2) == 36 for key in ("DATA_WIDTH_A", "DATA_WIDTH_B")
               if re.fullmatch(r"[01]+", netlist.param(cell, key) or "x"))
    if wide and pin.startswith("DI"):
        return "A"
    if wide and pin.startswith("DO"):
        return "B"
    letter = re.sub(r"\d+$", "", pin)[-1:]
    return letter if letter in ("A", "B") else None


class Domains:
    """Clock of every sequential pin, traced back to its root."""

    def __init__(self, netlist, report_clocks):
        self.netlist = netlist
        self.report_clocks = report_clocks
        self.memo = {}
        self.ambiguous = defaultdict(int)

    def root(self, bit, depth=0):
        """Set of clock roots that reach a clock net."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = set()
        roots = set()
        driver = self.netlist.driver.get(bit)
        if driver is None and bit in self.netlist.port_bits:
            # Out of context, a clock comes straight from a port
            roots = {f"port {self.netlist.name(bit)}"}
        elif driver is not None and depth < 200:
            cell, pin = driver
            kind = self.netlist.type(cell)
            if kind in PLL_TYPES:
                roots = {f"PLL {cell} {pin}"}
            elif kind == "TRELLIS_IO":
                roots = {f"pin {cell.split('$')[0]}"}
            elif kind == "OSCG":
                roots = {f"oscillator {cell}"}
            elif kind in CLOCK_BUFFERS:
                for pin_in in CLOCK_BUFFERS[kind]:
                    source = self.netlist.bit(cell, pin_in)
                    if source is not None:
                        roots |= self.root(source, depth + 1)
            elif kind == "TRELLIS_FF":
                source = self.netlist.bit(cell, "CLK")
                if source is not None:
                    roots = self.root(source, depth + 1)
            elif kind == "TRELLIS_COMB" and pin in ("F", "OFX"):
                for pin_in in ("A", "B", "C", "D"):
                    source = self.netlist.bit(cell, pin_in)
                    if source is not None:
                        roots |= self.root(source, depth + 1)
        self.memo[bit] = roots
        return roots

    def clock(self, cell, pin):
        """(group, clock net name) of a clock pin, or None when it has no single root."""
        bit = self.netlist.bit(cell, pin)
        if bit is None:
            return None
        roots = self.root(bit)
        if len(roots) != 1:
            self.ambiguous[self.netlist.type(cell)] += 1
            return None
        names = [label for _, label in self.netlist.names.get(bit, [])]
        for label in names:
            if label in self.report_clocks:
                return next(iter(roots)), label
        return next(iter(roots)), self.netlist.name(bit)


def launch_clock(netlist, domains, cell, pin):
    """Clock that launches data on an output pin, or None for logic."""
    kind = netlist.type(cell)
    if kind == "TRELLIS_FF" and pin == "Q":
        return domains.clock(cell, "CLK")
    if kind == "DP16KD" and pin.startswith("DO"):
        return domains.clock(cell, "CLK" + ram_port(netlist, cell, pin))
    if kind == "TRELLIS_COMB" and pin == "F" and netlist.param(cell, "MODE") == "DPRAM":
        return domains.clock(cell, "WCK")
    if kind in IOLOGIC_TYPES and pin not in IOLOGIC_PAD_PINS:
        return domains.clock(cell, "CLK")
    return None


def capture_clock(netlist, domains, cell, pin):
    """Clock that captures an input pin, or None when the pin is not sequential."""
    kind = netlist.type(cell)
    if kind == "TRELLIS_FF" and pin in ("M", "DI", "CE", "LSR"):
        return domains.clock(cell, "CLK")
    if kind == "DP16KD" and not pin.startswith("CLK") and ram_port(netlist, cell, pin):
        return domains.clock(cell, "CLK" + ram_port(netlist, cell, pin))
    if kind == "TRELLIS_COMB" and netlist.param(cell, "MODE") == "DPRAM" and (
            pin in ("WD", "WRE") or pin.startswith("WAD")):
        return domains.clock(cell, "WCK")
    if kind in IOLOGIC_TYPES and pin not in IOLOGIC_PAD_PINS:
        return domains.clock(cell, "CLK")
    return None


def combinational_inputs(netlist, cell, pin):
    kind = netlist.type(cell)
    if kind == "TRELLIS_COMB":
        if netlist.param(cell, "MODE") == "DPRAM":
            return ["A", "B", "C", "D"] if pin == "F" else []
        return [p for p, d in netlist.cells[cell]["port_directions"].items()
                if d == "input" and p not in ("WCK", "WRE", "WD") and not p.startswith("WAD")]
    if kind in COMBINATIONAL_TYPES:
        return [p for p, d in netlist.cells[cell]["port_directions"].items() if d == "input"]
    return []


class Cones:
    """Sequential sources behind every net, through combinational cells."""

    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.memo = {}
        self.unknown = defaultdict(set)

    def groups(self, bit):
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            inputs = self.inputs(current)
            if not expanded:
                self.memo[current] = None
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in self.memo)
                continue
            result = set()
            start = self.start(current)
            if start is not None:
                result.add(start[0])
            for source in inputs:
                result |= self.memo.get(source) or set()
            self.memo[current] = frozenset(result)
        return self.memo[bit]

    def start(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return None
        return launch_clock(self.netlist, self.domains, *driver)

    def inputs(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return []
        cell, pin = driver
        kind = self.netlist.type(cell)
        if kind not in COMBINATIONAL_TYPES and kind not in IGNORED_TYPES and kind not in (
                "TRELLIS_FF", "DP16KD") and kind not in IOLOGIC_TYPES:
            self.unknown[kind].add(cell)
        sources = []
        for pin_in in combinational_inputs(self.netlist, cell, pin):
            source = self.netlist.bit(cell, pin_in)
            if source is not None:
                sources.append(source)
        return sources

    def trace(self, bit, group):
        """Sources of one clock group behind a net, and the logic cells on the way."""
        sources, logic, seen = [], set(), set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if group not in (self.groups(current) or ()):
                continue
            driver = self.netlist.driver.get(current)
            start = self.start(current)
            if start is not None and start[0] == group:
                sources.append((driver, start, current))
            inputs = self.inputs(current)
            if inputs:
                logic.add(driver[0])
                stack.extend(inputs)
        return sources, logic


def main():
    parser = argparse.ArgumentParser(description="List the clock crossings of a routed ECP5 design with their routed delays.")
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("report", help="report JSON written by nextpnr-ecp5 --report --detailed-timing-report")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=MHZ",
                        help="frequency of a clock that the report does not constrain")
    parser.add_argument("--waivers", default=os.path.join(ROOT, "flow", "cdc_waivers.txt"),
                        help="waiver file, flow/cdc_waivers.txt by default")
    args = parser.parse_args()

    print(f"cdc: reading {args.routed} and {args.report}", flush=True)
    try:
        netlist = Netlist(args.routed)
        with open(args.report) as handle:
            report = json.load(handle)
        if "fmax" not in report or "detailed_net_timings" not in report:
            raise NetlistError("the report has no fmax or detailed_net_timings, "
                               "run nextpnr with --report and --detailed-timing-report")
        periods = {name: 1000.0 / data["constraint"] for name, data in report["fmax"].items()}
        for item in args.clock:
            name, _, value = item.partition("=")
            matches = [raw for raw in periods if name in (raw, clock_label(raw))] or [name]
            for raw in matches:
                periods[raw] = 1000.0 / float(value)
        waivers, other_waivers = read_waivers(args.waivers, netlist.design)
    except (OSError, ValueError, KeyError, TypeError, NetlistError, WaiverError) as error:
        print(f"cdc: cannot read the inputs: {error}")
        print("cdc: FAIL")
        return 2

    # Index routed arrivals by sink pin
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for end in net.get("endpoints", []):
            arrivals[(end["cell"], end["port"])] = (net.get("event", ""), end["delay"][1])
    print(f"cdc: {len(netlist.cells)} cells, {len(arrivals)} routed sink pins, "
          f"{len(periods)} constrained clocks", flush=True)
    print(f"cdc: {len(waivers)} waivers for {netlist.design} and {other_waivers} for other designs "
          f"in {args.waivers}", flush=True)

    domains = Domains(netlist, set(periods))
    cones = Cones(netlist, domains)

    # Find sequential inputs reached from another clock group
    crossings = []
    endpoints = 0
    for cell in netlist.cells:
        for pin, direction in netlist.cells[cell].get("port_directions", {}).items():
            if direction != "input":
                continue
            bit = netlist.bit(cell, pin)
            if bit is None:
                continue
            clock = capture_clock(netlist, domains, cell, pin)
            if clock is None:
                continue
            endpoints += 1
            for group in cones.groups(bit) or ():
                if group != clock[0]:
                    crossings.append((cell, pin, bit, clock, group))
    print(f"cdc: {endpoints} sequential inputs, {len(crossings)} reached from another clock", flush=True)
    if endpoints == 0:
        print("cdc: no sequential input has a clock root, nothing was checked")
        print("cdc: FAIL")
        return 1

    # Classify each crossing
    rows = []
    for cell, pin, bit, clock, group in crossings:
        sources, logic = cones.trace(bit, group)
        source_clock = sources[0][1] if sources else (group, "?")
        kind, problem = classify(netlist, domains, cones, cell, pin, bit, clock, sources, logic)
        event, delay = arrivals.get((cell, pin), (None, None))
        rows.append({
            "cell": cell, "pin": pin, "clock": clock, "source_clock": source_clock,
            "sources": sources, "kind": kind, "problem": problem, "delay": delay,
            "event": event, "signal": signal_name(netlist, sources, bit),
            "gray": bool(sources) and any("gray" in name.lower() for name in
                                          netlist.all_names(sources[0][2]) + [sources[0][0][0]]),
            "register": register_name(netlist, cell, pin),
        })

    # Gather buses and set bounds
    table = build_table(netlist, rows, periods)
    table += dual_clock_rams(netlist, domains)
    apply_waivers(table, waivers)

    print()
    print("| Source clock | Destination clock | Signal | Kind | Bits | Delay ns | Skew ns | Bound ns | Result |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    failures = waived = 0
    for entry in table:
        failures += entry["result"] != "pass" and not entry["result"].startswith("waived")
        waived += entry["result"].startswith("waived")
        print("| {source} | {destination} | {signal} | {kind} | {bits} | {delay} | {skew} | {bound} | {result} |"
              .format(**entry))

    # A waiver left over after a fix hides the next fault, so it fails
    if waivers:
        print()
        print("| Waiver | Signal | Destination clock | Assertion | Crossings | Result |")
        print("| --- | --- | --- | --- | --- | --- |")
        for waiver in waivers:
            result = "pass" if waiver["used"] else "FAIL: matches no failing crossing"
            print(f"| {waiver['where']} | {waiver['signal']} | {waiver['clock']} | {waiver['assertion']} "
                  f"| {waiver['used']} | {result} |")

    not_analysed = dict(domains.ambiguous)
    for kind, cells in cones.unknown.items():
        not_analysed[f"{kind} (unknown cell, treated as a cone boundary)"] = len(cells)
    if not_analysed:
        print()
        print("| Not analysed | Count |")
        print("| --- | --- |")
        for kind, count in sorted(not_analysed.items()):
            print(f"| {kind} clock pins without a single root |" if kind in domains.ambiguous else f"| {kind} |",
                  count, "|")

    print()
    unused = sum(not waiver["used"] for waiver in waivers)
    print(f"cdc: {len(table)} crossings, {failures} failing, {waived} waived, {unused} unused waivers")
    print(f"cdc: {'FAIL' if failures or unused else 'PASS'}")
    return 1 if failures or unused else 0


def classify(netlist, domains, cones, cell, pin, bit, clock, sources, logic):
    kind = netlist.type(cell)
    if not sources:
        return "unknown source", "source register not found"

    # Asynchronous reset into a reset synchronizer
    if kind == "TRELLIS_FF" and pin == "LSR" and netlist.param(cell, "SRMODE") == "ASYNC":
        if logic:
            return "reset", "logic on an asynchronous reset"
        if reset_chain(netlist, domains, bit, clock):
            return "reset", None
        return "reset", "asynchronous reset released without a synchronizer"

    # Read side of a LUT RAM FIFO
    rams = [driver for driver, _, _ in sources
            if netlist.type(driver[0]) == "TRELLIS_COMB" and netlist.param(driver[0], "MODE") == "DPRAM"]
    if rams and len(rams) == len(sources):
        for ram, _ in rams:
            for address in ("A", "B", "C", "D"):
                source = netlist.bit(ram, address)
                if source is not None and (cones.groups(source) or set()) - {clock[0]}:
                    return "FIFO RAM read", "read address not from the destination clock"
        return "FIFO RAM read", None

    # Two flip-flops in series
    if kind != "TRELLIS_FF" or pin not in ("M", "DI"):
        return "unsynchronized", f"reaches {pin} of a {kind}"
    if len(sources) != 1:
        return "unsynchronized", f"{len(sources)} source bits combined before the first flip-flop"
    for gate in logic:
        if not single_input(netlist, gate):
            return "unsynchronized", "logic before the first flip-flop"
    if set(cones.groups(bit)) - {sources[0][1][0]}:
        return "unsynchronized", "mixed with destination logic before the first flip-flop"
    output = netlist.bit(cell, "Q")
    loads = netlist.sinks.get(output, [])
    if len(loads) != 1:
        return "unsynchronized", f"first flip-flop has {len(loads)} loads"
    second, second_pin = loads[0]
    if netlist.type(second) != "TRELLIS_FF" or second_pin not in ("M", "DI"):
        return "unsynchronized", "first flip-flop does not drive a second one directly"
    if domains.clock(second, "CLK") != clock:
        return "unsynchronized", "second flip-flop is on another clock"
    return "two-flop", None


def single_input(netlist, cell):
    if netlist.type(cell) != "TRELLIS_COMB":
        return False
    inputs = [pin for pin in ("A", "B", "C", "D") if netlist.bit(cell, pin) is not None
              and not constant(netlist, netlist.bit(cell, pin))]
    return len(inputs) == 1


def constant(netlist, bit):
    driver = netlist.driver.get(bit)
    return driver is not None and driver[0] in ("$PACKER_GND", "$PACKER_VCC")


def reset_chain(netlist, domains, bit, clock):
    """True when the reset net clears two flip-flops in series on the destination clock."""
    reset = {cell for cell, pin in netlist.sinks.get(bit, [])
             if pin == "LSR" and netlist.type(cell) == "TRELLIS_FF" and domains.clock(cell, "CLK") == clock}
    for cell in reset:
        output = netlist.bit(cell, "Q")
        for load, pin in netlist.sinks.get(output, []):
            if load in reset and pin in ("M", "DI"):
                return True
    return False


def clock_label(name):
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", name)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def register_name(netlist, cell, pin):
    # Synthesis names a flip-flop cell after its register, which survives better than net names
    if netlist.type(cell) == "TRELLIS_FF":
        return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    if netlist.type(cell) == "TRELLIS_COMB" and "$DPRAM" in cell:
        return re.sub(r"(\.\d+)*\$DPRAM_COMB\d+$", "", cell)
    return f"{cell}/{pin}"


def signal_name(netlist, sources, bit):
    if sources:
        driver = sources[0][0]
        return register_name(netlist, *driver)
    return netlist.name(bit)


def build_table(netlist, rows, periods):
    groups = defaultdict(list)
    for row in rows:
        if row["kind"] == "two-flop" and not row["problem"]:
            key = ("bus", base_name(row["register"]), row["source_clock"], row["clock"])
        elif row["kind"] == "reset":
            key = ("reset", row["signal"], row["source_clock"], row["clock"], row["problem"])
        elif row["kind"] == "FIFO RAM read" and not row["problem"]:
            key = ("ram", base_name(row["signal"]), row["source_clock"], row["clock"])
        else:
            key = ("single", base_name(row["register"]), row["source_clock"], row["clock"])
        groups[key].append(row)

    table = []
    for key, members in sorted(groups.items(), key=lambda item: (item[1][0]["source_clock"][1], item[1][0]["clock"][1], item[0][1])):
        first = members[0]
        source, destination = first["source_clock"][1], first["clock"][1]
        signals = sorted({base_name(member["signal"]) for member in members})
        entry = {
            "source": clock_label(source), "destination": clock_label(destination),
            "signal": ", ".join(signals) if len(signals) <= 3 else f"{signals[0]} and {len(signals) - 1} more",
            "bits": len(members), "delay": "-", "skew": "-", "bound": "-", "result": "pass",
            "names": signals,
        }
        problems = sorted({member["problem"] for member in members if member["problem"]})
        # The top bit of a Gray code equals the binary top bit, and synthesis may
        # merge the two registers, so one bit named otherwise is accepted
        gray = len(members) > 1 and sum(not member["gray"] for member in members) <= 1
        if key[0] == "bus" and gray:
            named = sorted({base_name(m["signal"]) for m in members if m["gray"]})
            entry["signal"] = ", ".join(named)
        if key[0] == "bus":
            entry["kind"] = "Gray pointer" if gray else "two-flop level"
        else:
            entry["kind"] = first["kind"]
        if problems:
            entry["result"] = "FAIL: " + ", ".join(problems)
            table.append(entry)
            continue
        if entry["kind"] == "reset":
            table.append(entry)
            continue

        # Bound: the faster clock for a Gray bus, else the destination clock
        period_source = periods.get(source)
        period_destination = periods.get(destination)
        if period_destination is None or (entry["kind"] == "Gray pointer" and period_source is None):
            entry["result"] = "FAIL: no period for " + (destination if period_destination is None else source)
            table.append(entry)
            continue
        bound = min(period_source, period_destination) if entry["kind"] == "Gray pointer" else period_destination
        entry["bound"] = f"{bound:.2f}"

        delays = [member["delay"] for member in members]
        if any(delay is None for delay in delays):
            entry["result"] = "FAIL: no routed delay in the report"
            table.append(entry)
            continue
        skew = max(delays) - min(delays) if entry["kind"] == "Gray pointer" else 0.0
        entry["delay"] = f"{max(delays):.2f}"
        entry["skew"] = f"{skew:.2f}" if entry["kind"] == "Gray pointer" else "-"
        if max(delays) + skew > bound:
            entry["result"] = f"FAIL: {max(delays) + skew:.2f} ns exceeds the bound"
        table.append(entry)
    return table


def dual_clock_rams(netlist, domains):
    table = []
    for cell in sorted(netlist.cells):
        if netlist.type(cell) != "DP16KD":
            continue
        clock_a = domains.clock(cell, "CLKA")
        clock_b = domains.clock(cell, "CLKB")
        if clock_a and clock_b and clock_a[0] != clock_b[0]:
            table.append({"source": clock_label(clock_a[1]), "destination": clock_label(clock_b[1]), "signal": cell,
                          "kind": "block RAM, two clocks", "bits": 1, "delay": "-", "skew": "-",
                          "bound": "-", "result": "pass", "names": [cell]})
    return table


if __name__ == "__main__":
    sys.exit(main())
