#!/usr/bin/env python3
# Hold check from a routed SDF

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

# Clock buffers that pass a clock through unchanged, input pins first
CLOCK_BUFFERS = {
    "DCCA": (["CLKI"], "CLKO"),
    "DCSC": (["CLK0", "CLK1"], "DCSOUT"),
    "ECLKSYNCB": (["ECLKI"], "ECLKO"),
    "TRELLIS_ECLKBUF": (["ECLKI"], "ECLKO"),
    "ECLKBRIDGECS": (["CLK0", "CLK1"], "ECSOUT"),
    "CLKDIVF": (["CLKI"], "CDIVX"),
}
PLL_TYPES = {"EHXPLLL"}
HOLD_CHECKS = {"SETUPHOLD", "HOLD", "RECREM", "REMOVAL"}

# Cell types that are not part of any register-to-register path
NOT_ANALYSED = {
    "TRELLIS_IO": "pins, covered by the I/O timing budget",
    "EHXPLLL": "PLL, its outputs are clock roots",
    "IOLOGIC": "capture outputs (RXDATA) and the ECLK side of the gearing have no timing in the SDF",
    "SIOLOGIC": "capture outputs (RXDATA) have no timing in the SDF",
    "DELAYG": "no timing in the SDF",
    "DELAYF": "no timing in the SDF",
}


class SdfError(Exception):
    pass


def tokenize(text):
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+', text)


def parse_tree(tokens):
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SdfError("unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SdfError("unbalanced '(' at end of file, the SDF is truncated")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(spec):
    # The hierarchy divider is '/', and an escaped '\/' belongs to the name
    for index in range(len(spec) - 1, -1, -1):
        if spec[index] == "/" and (index == 0 or spec[index - 1] != "\\"):
            return unescape(spec[:index]), unescape(spec[index + 1:])
    raise SdfError(f"pin '{spec}' has no instance part")


def triple(item):
    if not isinstance(item, list) or len(item) != 1 or not isinstance(item[0], str):
        raise SdfError(f"expected a delay triple, found {item!r}")
    parts = item[0].split(":")
    if len(parts) == 1:
        parts = parts * 3
    if len(parts) != 3:
        raise SdfError(f"bad delay triple '{item[0]}'")
    try:
        values = [float(part) if part else None for part in parts]
    except ValueError:
        raise SdfError(f"bad delay triple '{item[0]}'")
    known = [value for value in values if value is not None]
    if not known:
        raise SdfError(f"empty delay triple '{item[0]}'")
    return min(known), max(known)


def delay_pair(items):
    # Rise and fall values: keep the smallest minimum and the largest maximum
    pairs = [triple(item) for item in items]
    if not pairs:
        raise SdfError("delay entry without values")
    return min(p[0] for p in pairs), max(p[1] for p in pairs)


def edge_pin(item):
    if isinstance(item, list):
        if len(item) != 2 or item[0] not in ("posedge", "negedge"):
            raise SdfError(f"bad port edge {item!r}")
        return item[0], unescape(item[1])
    return None, unescape(item)


class Design:
    def __init__(self):
        self.cell_type = {}
        self.iopaths = defaultdict(list)
        self.checks = defaultdict(list)
        self.nets = []
        self.timescale = 1.0


def load_sdf(path):
    with open(path) as handle:
        text = handle.read()
    tree = parse_tree(tokenize(text))
    if len(tree) != 1 or not tree[0] or tree[0][0] != "DELAYFILE":
        raise SdfError("no DELAYFILE at the top")

    design = Design()
    cells = 0
    for entry in tree[0][1:]:
        if not isinstance(entry, list) or not entry:
            continue
        if entry[0] == "TIMESCALE":
            scale = "".join(entry[1:])
            match = re.fullmatch(r"([0-9.]+)\s*(ps|ns)", scale)
            if not match:
                raise SdfError(f"unknown TIMESCALE '{scale}'")
            design.timescale = float(match.group(1)) * (1.0 if match.group(2) == "ps" else 1000.0)
        elif entry[0] == "CELL":
            cells += 1
            read_cell(design, entry)
    if cells == 0:
        raise SdfError("no CELL entries")
    return design


def read_cell(design, entry):
    fields = {item[0]: item for item in entry[1:] if isinstance(item, list) and item}
    if "CELLTYPE" not in fields or "INSTANCE" not in fields:
        raise SdfError("CELL without CELLTYPE or INSTANCE")
    cell_type = fields["CELLTYPE"][1].strip('"')
    instance = unescape(" ".join(fields["INSTANCE"][1:]))
    if instance:
        design.cell_type[instance] = cell_type

    for item in entry[1:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "DELAY":
            for block in item[1:]:
                for arc in block[1:]:
                    read_arc(design, instance, arc)
        elif item[0] == "TIMINGCHECK":
            for check in item[1:]:
                read_check(design, instance, check)


def read_arc(design, instance, arc):
    if arc[0] == "INTERCONNECT":
        source = split_pin(arc[1])
        sink = split_pin(arc[2])
        design.nets.append((source, sink, delay_pair(arc[3:])))
    elif arc[0] == "IOPATH":
        _, pin_in = edge_pin(arc[1])
        _, pin_out = edge_pin(arc[2])
        design.iopaths[instance].append((pin_in, pin_out, delay_pair(arc[3:])))
    else:
        raise SdfError(f"unsupported delay entry '{arc[0]}' in {instance}")


def read_check(design, instance, check):
    kind = check[0]
    if kind not in HOLD_CHECKS:
        return
    _, data_pin = edge_pin(check[1])
    clock_edge, clock_pin = edge_pin(check[2])
    if kind in ("SETUPHOLD", "RECREM"):
        hold = triple(check[4])
    else:
        hold = triple(check[3])
    # Rising and falling data give one check, with the larger hold time
    key = (data_pin, clock_pin, clock_edge or "posedge")
    checks = design.checks[instance]
    for index, existing in enumerate(checks):
        if existing[:3] == key:
            checks[index] = key + (max(existing[3], hold[1]),)
            return
    checks.append(key + (hold[1],))


class ClockTracer:
    """Trace every clock pin back to its root through the routed network."""

    def __init__(self, design, ports=None):
        self.design = design
        self.ports = ports or {}
        self.driver = {}
        for source, sink, delay in design.nets:
            self.driver[sink] = (source, delay)
        self.arcs_into = defaultdict(list)
        for instance, arcs in design.iopaths.items():
            for pin_in, pin_out, delay in arcs:
                self.arcs_into[(instance, pin_out)].append((pin_in, delay))
        self.memo = {}

    def output(self, node, depth=0):
        """Roots and earliest arrival at a cell output, as {root: arrival}."""
        if node in self.memo:
            return self.memo[node]
        if depth > 200:
            raise SdfError(f"clock path through {node[0]}/{node[1]} is too deep or loops")
        self.memo[node] = {}
        instance, pin = node
        cell_type = self.design.cell_type.get(instance, "?")
        roots = {}
        if cell_type in PLL_TYPES:
            roots = {f"PLL {instance}": 0.0}
        elif cell_type in ("TRELLIS_IO", "OSCG"):
            roots = {f"{cell_type} {instance}": 0.0}
        elif cell_type in CLOCK_BUFFERS and pin == CLOCK_BUFFERS[cell_type][1]:
            arcs = dict(self.arcs_into.get(node, []))
            for pin_in in CLOCK_BUFFERS[cell_type][0]:
                delay = arcs.get(pin_in, (0.0, 0.0))[0]
                for root, arrival in self.pin((instance, pin_in), depth + 1).items():
                    roots[root] = min(roots.get(root, 1e18), arrival + delay)
        else:
            for pin_in, delay in self.arcs_into.get(node, []):
                for root, arrival in self.pin((instance, pin_in), depth + 1).items():
                    roots[root] = min(roots.get(root, 1e18), arrival + delay[0])
        self.memo[node] = roots
        return roots

    def pin(self, node, depth=0):
        if node not in self.driver:
            # Out of context, a clock comes straight from a port and has no driver
            if node in self.ports:
                return {f"port {self.ports[node]}": 0.0}
            return {}
        source, delay = self.driver[node]
        return {root: arrival + delay[0] for root, arrival in self.output(source, depth + 1).items()}


def main():
    parser = argparse.ArgumentParser(description="Hold (min-delay) check of a routed ECP5 design from nextpnr's SDF.")
    parser.add_argument("sdf", help="routed SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("--netlist", help="routed JSON (nextpnr --write), for clock net names")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="clock uncertainty in ns taken off every slack (default 0.1, assumed)")
    parser.add_argument("--paths", type=int, default=10, help="worst paths to list")
    args = parser.parse_args()

    print(f"hold: reading {args.sdf}", flush=True)
    try:
        design = load_sdf(args.sdf)
    except (OSError, SdfError, IndexError) as error:
        print(f"hold: cannot read {args.sdf}: {error}")
        print("hold: FAIL")
        return 2
    print(f"hold: {len(design.cell_type)} cells, {len(design.nets)} net arcs, "
          f"{sum(len(v) for v in design.checks.values())} hold checks", flush=True)

    net_names, ports = {}, {}
    if args.netlist:
        try:
            net_names, ports = load_net_names(args.netlist)
        except (OSError, ValueError, KeyError) as error:
            print(f"hold: cannot read {args.netlist}: {error}")
            print("hold: FAIL")
            return 2

    scale = design.timescale / 1000.0
    tracer = ClockTracer(design, ports)

    # Collect clock pins from the timing checks
    clock_pins = set()
    for instance, checks in design.checks.items():
        for _, clock_pin, _, _ in checks:
            clock_pins.add((instance, clock_pin))

    # Find launch arcs, which start at a clock pin
    launch_arcs = defaultdict(list)
    for instance, arcs in design.iopaths.items():
        for pin_in, pin_out, delay in arcs:
            if (instance, pin_in) in clock_pins:
                launch_arcs[instance].append((pin_in, pin_out, delay[0]))

    # Count LUT RAM cells, whose stored data reaches F with no arc in the SDF
    lut_ram = sum(1 for instance, cell_type in design.cell_type.items()
                  if cell_type == "TRELLIS_COMB" and (instance, "WCK") in clock_pins)

    # Trace clocks to their roots
    print(f"hold: tracing {len(clock_pins)} clock pins", flush=True)
    clock_of = {}
    unclocked = defaultdict(int)
    ambiguous = defaultdict(int)
    try:
        for node in clock_pins:
            roots = tracer.pin(node)
            cell_type = design.cell_type.get(node[0], "?")
            if not roots:
                unclocked[cell_type] += 1
            elif len(roots) > 1:
                ambiguous[cell_type] += 1
            else:
                root, arrival = next(iter(roots.items()))
                if node in tracer.driver:
                    name = clock_name(tracer.driver[node][0], net_names)
                else:
                    name = ports[node]
                clock_of[node] = (root, arrival, name)
    except SdfError as error:
        print(f"hold: {error}")
        print("hold: FAIL")
        return 2
    roots = sorted({value[0] for value in clock_of.values()})
    print(f"hold: {len(roots)} clock roots: {', '.join(roots)}", flush=True)

    # Propagate the earliest data arrival per clock root
    fanout = defaultdict(list)
    for source, sink, delay in design.nets:
        fanout[source].append((sink, delay[0]))
    for instance, arcs in design.iopaths.items():
        for pin_in, pin_out, delay in arcs:
            if (instance, pin_in) not in clock_pins:
                fanout[(instance, pin_in)].append(((instance, pin_out), delay[0]))

    arrival = {}
    previous = {}
    heap = []
    for instance, arcs in launch_arcs.items():
        for pin_in, pin_out, delay in arcs:
            clock = clock_of.get((instance, pin_in))
            if clock is None:
                continue
            key = ((instance, pin_out), clock[0])
            time = clock[1] + delay
            if time < arrival.get(key, 1e18):
                arrival[key] = time
                previous[key] = None
                heapq.heappush(heap, (time, key))
    print(f"hold: propagating from {len(arrival)} launch pins", flush=True)
    while heap:
        time, key = heapq.heappop(heap)
        if time > arrival[key]:
            continue
        node, root = key
        for sink, delay in fanout.get(node, []):
            next_key = (sink, root)
            next_time = time + delay
            if next_time < arrival.get(next_key, 1e18):
                arrival[next_key] = next_time
                previous[next_key] = key
                heapq.heappush(heap, (next_time, next_key))
    reached = defaultdict(list)
    for (node, root), time in arrival.items():
        reached[node].append((root, time))

    # Check every hold requirement
    results = []
    asynchronous = 0
    endpoints = 0
    unreached = 0
    for instance, checks in design.checks.items():
        for data_pin, clock_pin, clock_edge, hold in checks:
            clock = clock_of.get((instance, clock_pin))
            node = (instance, data_pin)
            if clock is None or node not in reached:
                unreached += 1
                continue
            counted = False
            for root, time in reached[node]:
                if root != clock[0]:
                    asynchronous += 1
                    continue
                required = clock[1] + hold
                slack = (time - required) * scale - args.margin
                results.append((slack, node, clock_edge, clock, time * scale, required * scale,
                                start_of(previous, (node, root))))
                counted = True
            endpoints += counted

    # Report per clock
    worst = {}
    for result in results:
        name = result[3][2]
        if name not in worst or result[0] < worst[name][0]:
            worst[name] = result
    print()
    print("| Clock | Root | Worst hold slack ns | Endpoint |")
    print("| --- | --- | --- | --- |")
    for name in sorted(worst):
        slack, node, _, clock, _, _, _ = worst[name]
        print(f"| {name} | {clock[0]} | {slack:.3f} | {node[0]}/{node[1]} |")

    print()
    print(f"Worst {args.paths} paths (margin {args.margin:.3f} ns):")
    print()
    print("| Slack ns | Start | End | Clock | Arrival ns | Required ns |")
    print("| --- | --- | --- | --- | --- | --- |")
    for slack, node, edge, clock, time, required, start in sorted(results)[:args.paths]:
        start_text = f"{start[0]}/{start[1]}" if start else "?"
        print(f"| {slack:.3f} | {start_text} | {node[0]}/{node[1]} | {edge} {clock[2]} | {time:.3f} | {required:.3f} |")

    # List what was not analysed
    counts = defaultdict(int)
    for cell_type in design.cell_type.values():
        counts[cell_type] += 1
    print()
    print("| Not analysed | Count | Reason |")
    print("| --- | --- | --- |")
    for cell_type in sorted(counts):
        if cell_type in NOT_ANALYSED:
            print(f"| {cell_type} | {counts[cell_type]} | {NOT_ANALYSED[cell_type]} |")
        elif cell_type in CLOCK_BUFFERS:
            print(f"| {cell_type} | {counts[cell_type]} | clock network, traced as clock insertion delay |")
        elif cell_type not in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "CCU2C", "MULT18X18D", "ALU54B"):
            print(f"| {cell_type} | {counts[cell_type]} | unknown cell type, only its SDF arcs are used |")
    for cell_type, count in sorted(unclocked.items()):
        print(f"| {cell_type} clock pins | {count} | no clock driver in the SDF |")
    for cell_type, count in sorted(ambiguous.items()):
        print(f"| {cell_type} clock pins | {count} | clock reaches more than one root (gated or muxed) |")
    if asynchronous:
        print(f"| paths between clock roots | {asynchronous} | asynchronous, checked by the crossing report |")
    if lut_ram:
        print(f"| LUT RAM write to read | {lut_ram} | nextpnr gives no delay from WCK to F, "
              f"so stored data is not a launch point |")

    if endpoints == 0:
        print()
        print("hold: no register-to-register path was found, nothing was checked")
        print("hold: FAIL")
        return 1

    failing = [result for result in results if result[0] < 0]
    print()
    print(f"hold: {endpoints} endpoints analysed ({unreached} fed only from pins or constants), "
          f"{len(failing)} negative, worst slack {min(results)[0]:.3f} ns")
    print(f"hold: {'FAIL' if failing else 'PASS'}")
    return 1 if failing else 0


def start_of(previous, key):
    while previous.get(key) is not None:
        key = previous[key]
    return key[0] if key in previous else None


def clock_name(source, net_names):
    name = net_names.get(source)
    if name:
        return name
    return f"{source[0]}/{source[1]}"


def load_net_names(path):
    with open(path) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or net.get("hide_name", 0) == 0):
                names[bit] = name
    driven = set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    pins, ports = {}, {}
    for instance, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if len(bits) != 1 or bits[0] not in names:
                continue
            if cell["port_directions"].get(pin) == "output":
                pins[(instance, pin)] = names[bits[0]]
            elif bits[0] not in driven:
                ports[(instance, pin)] = names[bits[0]]
    return pins, ports


if __name__ == "__main__":
    sys.exit(main())
