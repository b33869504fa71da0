#!/usr/bin/env python3
"""I/O timing budgets from a routed SDF."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF = os.path.join(ROOT, "constr", "oxted_tm.lpf")

# Figures that the SDF does not give, in ns: item and source
ASSUMED = {
    "rgmii_phy_skew": (0.50, "PHY output skew, data to RXC",
                       "RGMII 2.0, TskewT"),
    "rgmii_board_skew": (0.10, "board skew, data to clock",
                         "board rule of thumb, length-matched traces"),
    "rgmii_insertion": (2.50, "clock insertion less data path",
                        "RGMII timing budget"),
    "rgmii_insertion_spread": (0.40, "spread of the insertion",
                               "RGMII timing budget"),
    "tap_delay": (0.025, "DELAYG step", "ECP5 sysIO guide, nominal step"),
    "tap_spread": (0.15, "DELAYG step spread, as a fraction",
                   "RGMII timing budget"),
    "clock_duty_error": (0.10, "duty-cycle error of the clock line",
                         "RGMII timing budget"),
    "phy_tx_setup": (1.00, "PHY setup at its pins",
                     "RGMII 2.0, TsetupR; replace with the PHY data sheet"),
    "phy_tx_hold": (1.00, "PHY hold at its pins",
                    "RGMII 2.0, TholdR; replace with the PHY data sheet"),
    "oddr_output_skew": (0.20, "skew between ODDRX1F outputs",
                         "RGMII timing budget"),
    "lane_skew_bank": (0.10, "lane to lane output skew in one bank",
                       "Fabric and grant link timing"),
    "lane_skew_banks": (0.10, "extra skew between banks 6 and 7",
                        "Fabric and grant link timing"),
    "link_tap_spread": (0.27, "spread of the clock delay taps",
                        "Fabric and grant link timing"),
    "link_board_skew": (0.05, "board and connector skew between pairs",
                        "Fabric and grant link timing"),
    "link_jitter": (0.03, "PLL jitter, half of peak to peak",
                    "Fabric and grant link timing"),
    "fabric_rx_setup_hold": (0.20, "fabric receiver setup or hold",
                             "Fabric and grant link timing"),
    "fabric_tx_skew": (0.25, "fabric output skew, data to clock",
                       "Fabric and grant link timing"),
    "grant_board_skew": (0.05, "board skew, data to clock",
                         "Fabric and grant link timing"),
    "eclk_centered_error": (0.20, "error of the factory delay",
                            "Fabric and grant link timing"),
    "eclk_centered_taps": (11, "ECLK_CENTERED delay in taps",
                           "nextpnr-ecp5 bitstream writer"),
    "cmos_input_buffer": (1.5, "LVCMOS33 input buffer",
                          "typical 3.3 V FPGA input buffer"),
    "cmos_output_buffer": (6.0, "LVCMOS33 output buffer or enable",
                           "typical 3.3 V FPGA output, 8 mA into 10 pF"),
    "spi_board": (1.0, "board trace, each way",
                  "board rule of thumb, 15 cm"),
    "spi_host_setup": (15.0, "host MISO setup",
                       "typical microcontroller SPI master"),
    "spi_host_hold": (5.0, "host MISO hold",
                      "typical microcontroller SPI master"),
    "spi_host_clock_to_mosi": (10.0, "host MOSI change after SCK falls",
                               "typical microcontroller SPI master"),
    "mdio_board": (2.0, "board trace, each way",
                   "board rule of thumb, 30 cm of shared bus"),
    "phy_mdio_setup_hold": (10.0, "PHY MDIO setup and hold",
                            "IEEE 802.3 clause 22"),
    "phy_mdio_output": (300.0, "PHY MDIO output after MDC rises, at most",
                        "IEEE 802.3 clause 22"),
    "mdio_input_setup": (0.1, "MDIO input register setup",
                         "no check in the SDF, the setup of its other I/O registers"),
}

LANE_DESKEW_CYCLES = 2


class Missing(Exception):
    pass


# SDF reader
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) \(([-\d.]+):([-\d.]+):([-\d.]+)\)"
                          r"(?: \(([-\d.]+):([-\d.]+):([-\d.]+)\))?")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([-\d.]+):([-\d.]+):([-\d.]+)\)"
                    r"(?: \(([-\d.]+):([-\d.]+):([-\d.]+)\))?")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       r"\(([-\d.]+):([-\d.]+):([-\d.]+)\) \(([-\d.]+):([-\d.]+):([-\d.]+)\)")


PATTERNS = {"(INTERCONNECT": INTERCONNECT, "(IOPATH": IOPATH, "(SETUPHOLD": SETUPHOLD}


def unescape(name):
    return name.replace("\\", "")


def split_pin(pin):
    instance, _, port = pin.rpartition("/")
    return instance, port


def delay_range(groups):
    """Min and max in ns over the rise and fall triples."""
    values = [float(v) for v in groups if v is not None]
    return min(values) / 1000.0, max(values) / 1000.0


class Sdf:
    def __init__(self, path):
        self.into = {}
        self.out_of = {}
        self.arcs = {}
        self.checks = {}
        self.types = {}
        instance = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                kind = text.split(" ", 1)[0]
                if kind in PATTERNS and not PATTERNS[kind].match(text):
                    raise Missing("%s, line %d: cannot read %s" % (path, number, kind))
                if text.startswith("(INTERCONNECT"):
                    match = INTERCONNECT.match(text)
                    source, target = unescape(match.group(1)), unescape(match.group(2))
                    delays = delay_range(match.groups()[2:])
                    self.into.setdefault(target, []).append((source, delays))
                    self.out_of.setdefault(source, []).append((target, delays))
                elif text.startswith("(CELLTYPE"):
                    cell_type = text.split('"')[1]
                elif text.startswith("(INSTANCE"):
                    instance = unescape(text[len("(INSTANCE"):].strip(" )"))
                    self.types[instance] = cell_type
                elif text.startswith("(IOPATH"):
                    match = IOPATH.match(text)
                    self.arcs.setdefault(instance, {})[(match.group(1), match.group(2))] = \
                        delay_range(match.groups()[2:])
                elif text.startswith("(SETUPHOLD"):
                    match = SETUPHOLD.match(text)
                    key = (match.group(1), match.group(2))
                    setup = float(match.group(5)) / 1000.0
                    hold = float(match.group(8)) / 1000.0
                    old = self.checks.setdefault(instance, {}).get(key, (setup, hold))
                    self.checks[instance][key] = (max(old[0], setup), max(old[1], hold))
        if not self.types:
            raise Missing("%s holds no cells" % path)

    def edge(self, source, target):
        for other, delays in self.out_of.get(source, []):
            if other == target:
                return delays
        raise Missing("no route %s -> %s in the SDF" % (source, target))

    def forward(self, start, is_target, depth=4):
        """Worst (min, max, path) from a pin to the first target input."""
        best = None
        for target, (low, high) in self.out_of.get(start, []):
            if is_target(target):
                found = (low, high, [target])
            elif depth == 0:
                continue
            else:
                instance, port = split_pin(target)
                found = None
                for (arc_in, arc_out), (arc_low, arc_high) in self.arcs.get(instance, {}).items():
                    if arc_in != port:
                        continue
                    tail = self.forward(instance + "/" + arc_out, is_target, depth - 1)
                    if tail and (found is None or tail[1] + arc_high > found[1]):
                        found = (low + arc_low + tail[0], high + arc_high + tail[1],
                                 [target] + tail[2])
                if found is None and self.types.get(instance) in PASS_THROUGH:
                    for output in PASS_THROUGH[self.types[instance]]:
                        tail = self.forward(instance + "/" + output, is_target, depth - 1)
                        if tail and (found is None or tail[1] > found[1]):
                            found = (low + tail[0], high + tail[1], [target] + tail[2])
                if found is None:
                    continue
            if best is None or found[1] > best[1]:
                best = found
        return best


# Clock buffers that the SDF lists without a delay arc
PASS_THROUGH = {"ECLKSYNCB": ["ECLKO"], "TRELLIS_ECLKBUF": ["ECLKO"], "DCCA": ["CLKO"]}


# Constraints and RTL settings
def read_lpf():
    if not os.path.exists(LPF):
        raise Missing("constraint file %s not found" % LPF)
    sites, frequencies = {}, {}
    with open(LPF) as handle:
        for line in handle:
            match = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', line)
            if match:
                sites[match.group(1)] = match.group(2)
            match = re.match(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHz', line)
            if match:
                frequencies[match.group(1)] = float(match.group(2))
    return sites, frequencies


def rtl_setting(path, pattern):
    full = os.path.join(ROOT, path)
    if not os.path.exists(full):
        raise Missing("%s not found" % path)
    with open(full) as handle:
        match = re.search(pattern, handle.read())
    if not match:
        raise Missing("%s: no match for %s" % (path, pattern))
    return match.group(1)


def clock(frequencies, name):
    if name not in frequencies:
        raise Missing("no FREQUENCY for %s in the LPF" % name)
    return frequencies[name]


def pad_instances():
    """Top-level port bit to its pad instance in the SDF."""
    text = open(os.path.join(ROOT, "rtl", "top", "oxted_tm.v")).read()
    pads = {}
    for instance, port in re.findall(r"\bBB\s+(\w+)\s*\([^;]*\.B\((\w+)\)", text):
        pads[port] = instance
    return pads


# Budget tables
class Budget:
    def __init__(self, name, overrides):
        self.name = name
        self.rows = []
        self.margins = []
        self.notes = []
        self.overrides = overrides

    def assumed(self, key):
        value, item, source = ASSUMED[key]
        source = "assumed: %s" % source
        if key in self.overrides:
            value, source = self.overrides[key], "given with --set %s" % key
        self.rows.append((item, "%.3f" % value, source))
        return value

    def row(self, label, value, source):
        self.rows.append((label, value if isinstance(value, str) else "%.3f" % value, source))

    def margin(self, label, value):
        self.margins.append((label, value))
        self.rows.append((label, "%.3f" % value, "margin"))

    def worst(self):
        return min(self.margins, key=lambda m: m[1])

    def markdown(self):
        lines = ["## %s" % self.name, "", "| Item | ns | Source |", "| --- | ---: | --- |"]
        lines += ["| %s | %s | %s |" % row for row in self.rows]
        lines.append("")
        lines += self.notes
        if self.notes:
            lines.append("")
        return "\n".join(lines)


def iol(pin, pads):
    return pads.get(pin, pin + "$tr_io") + "$IOL"


USED_PINS = set()


def pad(pin, pads):
    USED_PINS.add(pin)
    return pads.get(pin, pin + "$tr_io")


def input_to_iol(sdf, pin, pads):
    """Pad to the DI of the pin's own IOLOGIC, and that cell's setup and hold."""
    cell = iol(pin, pads)
    low, high = sdf.edge(pad(pin, pads) + "/O", cell + "/PADDI")
    in_low, in_high = sdf.edge(cell + "/INDD", cell + "/DI")
    setup, hold = sdf.checks.get(cell, {}).get(("DI", "CLK"), (None, None))
    if setup is None:
        raise Missing("no SETUPHOLD of DI in %s" % cell)
    return low + in_low, high + in_high, setup, hold


def clock_to(sdf, clock_pin, pads, target):
    found = sdf.forward(pad(clock_pin, pads) + "/O", lambda p: p == target, depth=4)
    if found is None:
        raise Missing("no clock route from %s to %s" % (clock_pin, target))
    return found[0], found[1]


def output_from_iol(sdf, pin, pads):
    cell = iol(pin, pads)
    return sdf.edge(cell + "/IOLDO", pad(pin, pads) + "/IOLDO")


def fabric_to_pad(sdf, pin, pads, port):
    """Register clock to the pad's I or T input through fabric logic."""
    target = pad(pin, pads) + "/" + port
    best = None
    for source, (low, high) in sdf.into.get(target, []):
        instance, out = split_pin(source)
        cell_low = cell_high = 0.0
        if sdf.types.get(instance) == "TRELLIS_FF":
            cell_low, cell_high = sdf.arcs[instance][("CLK", "Q")]
        elif sdf.types.get(instance) == "TRELLIS_COMB":
            for (arc_in, arc_out), (a_low, a_high) in sdf.arcs.get(instance, {}).items():
                if arc_out != out:
                    continue
                for before, (b_low, b_high) in sdf.into.get(instance + "/" + arc_in, []):
                    ff = split_pin(before)[0]
                    if sdf.types.get(ff) == "TRELLIS_FF":
                        c_low, c_high = sdf.arcs[ff][("CLK", "Q")]
                        if c_high + b_high + a_high > cell_high:
                            cell_low, cell_high = c_low + b_low + a_low, c_high + b_high + a_high
        total = (cell_low + low, cell_high + high)
        if best is None or total[1] > best[1]:
            best = total
    return best


def pad_to_register(sdf, pin, pads):
    """Pad to the first fabric register input, through at most two LUTs."""
    def is_register_input(target):
        instance, port = split_pin(target)
        return sdf.types.get(instance) == "TRELLIS_FF" and port in ("M", "DI")
    found = sdf.forward(pad(pin, pads) + "/O", is_register_input, depth=3)
    if found is None:
        raise Missing("no route from %s to a register" % pin)
    instance = split_pin(found[2][-1])[0]
    checks = sdf.checks.get(instance, {})
    setup = max([s for (d, c), (s, h) in checks.items()] or [0.0])
    hold = max([h for (d, c), (s, h) in checks.items()] or [0.0])
    return found[0], found[1], setup, hold


def rgmii_rx(sdf, pads, frequencies, overrides):
    budget = Budget("RGMII receive", overrides)
    unit = 1000.0 / clock(frequencies, "rgmii_rxc[0]") / 2
    taps = int(rtl_setting("rtl/port/rgmii_rx_io.v", r"parameter DELAY_TAPS = (\d+)"))
    budget.row("unit interval at %g MHz DDR" % clock(frequencies, "rgmii_rxc[0]"), unit, "LPF")
    skew = budget.assumed("rgmii_phy_skew") + budget.assumed("rgmii_board_skew")
    insertion = budget.assumed("rgmii_insertion")
    spread = budget.assumed("rgmii_insertion_spread")
    tap = budget.assumed("tap_delay")
    tap_spread = budget.assumed("tap_spread")
    duty = budget.assumed("clock_duty_error")
    budget.row("DELAYG taps", "%d" % taps, "rgmii_rx_io DELAY_TAPS")
    window_start, window_end = skew, unit - skew
    budget.row("data valid at the pins", "%.3f to %.3f" % (window_start, window_end), "derived")

    # Gather each port's clock and data routes
    ports = []
    for port in range(8):
        pins = ["rgmii_rx_ctl[%d]" % port] + ["rgmii_rxd[%d]" % (4 * port + i) for i in range(4)]
        data, clocks, setup, hold = [], [], 0.0, 0.0
        for pin in pins:
            low, high, pin_setup, pin_hold = input_to_iol(sdf, pin, pads)
            data.append((low, high))
            clocks.append(clock_to(sdf, "rgmii_rxc[%d]" % port, pads, iol(pin, pads) + "/CLK"))
            setup, hold = max(setup, pin_setup), max(hold, pin_hold)
        ports.append((data, clocks, setup, hold))

    # The assumed insertion holds for the shortest clock route. A longer
    # route in front of the clock buffer moves that port's sampling point.
    direct_clock = min(c[0] for data, clocks, s, h in ports for c in clocks)
    direct_data = min(d[0] for data, clocks, s, h in ports for d in data)
    variation = spread + taps * tap * tap_spread + duty
    for port, (data, clocks, setup, hold) in enumerate(ports):
        early = (insertion + min(c[0] for c in clocks) - direct_clock -
                 (max(d[1] for d in data) - direct_data) - taps * tap)
        late = (insertion + max(c[1] for c in clocks) - direct_clock -
                (min(d[0] for d in data) - direct_data) - taps * tap)
        setup_margin = early - variation - setup - window_start
        hold_margin = window_end - (late + variation) - hold
        centre = insertion + (max(c[1] for c in clocks) + min(c[0] for c in clocks)) / 2 - direct_clock
        best_taps = int(round((centre - unit / 2) / tap))
        budget.row("port %d: RXC pad to IDDRX1F clock, data pads, setup and hold" % port,
                   "%.3f to %.3f, %.3f to %.3f, %.3f, %.3f" %
                   (min(c[0] for c in clocks), max(c[1] for c in clocks),
                    min(d[0] for d in data), max(d[1] for d in data), setup, hold),
                   "SDF")
        budget.row("port %d: sampling point, taps that centre it" % port,
                   "%.3f to %.3f +- %.3f, %d" % (early, late, variation, best_taps), "derived")
        budget.margin("port %d setup margin" % port, setup_margin)
        budget.margin("port %d hold margin" % port, hold_margin)
    budget.notes.append("The SDF gives 0 ps on the primary clock network, so the assumed "
                        "insertion stands for the shortest route from an RXC pad to its clock "
                        "buffer (%.3f ns). A port whose RXC takes a longer route samples that "
                        "much later." % direct_clock)
    return budget


def rgmii_tx(sdf, pads, frequencies, overrides):
    budget = Budget("RGMII transmit", overrides)
    unit = 1000.0 / clock(frequencies, "tx_clk") / 2
    taps = int(rtl_setting("rtl/port/rgmii_tx_io.v", r"parameter CLOCK_DELAY_TAPS = (\d+)"))
    lowest = highest = None
    for port in range(8):
        pins = (["rgmii_txc[%d]" % port, "rgmii_tx_ctl[%d]" % port] +
                ["rgmii_txd[%d]" % (4 * port + i) for i in range(4)])
        for pin in pins:
            low, high = output_from_iol(sdf, pin, pads)
            lowest = low if lowest is None else min(lowest, low)
            highest = high if highest is None else max(highest, high)
    budget.row("unit interval at %g MHz DDR" % clock(frequencies, "tx_clk"), unit, "LPF")
    budget.row("ODDRX1F to pad, 48 pins", "%.3f to %.3f" % (lowest, highest),
               "SDF, no clock-to-output arc in the I/O cell")
    tap = budget.assumed("tap_delay")
    tap_spread = budget.assumed("tap_spread")
    shift = taps * tap
    budget.row("TXC shift, %d taps" % taps, "%.3f +- %.3f" % (shift, shift * tap_spread),
               "derived")
    skews = (budget.assumed("oddr_output_skew") + budget.assumed("rgmii_board_skew") +
             (highest - lowest))
    setup = budget.assumed("phy_tx_setup")
    hold = budget.assumed("phy_tx_hold")
    budget.margin("setup margin at the PHY", shift * (1 - tap_spread) - skews - setup)
    budget.margin("hold margin at the PHY", unit - shift * (1 + tap_spread) - skews - hold)
    return budget


def fabric_lanes(sdf, pads, frequencies, overrides):
    budget = Budget("Fabric transmit lanes", overrides)
    half_bit = 1000.0 / clock(frequencies, "link_eclk") / 4
    word = 1000.0 / clock(frequencies, "link_clk")
    taps = int(rtl_setting("rtl/link/link_tx_io.v", r"DEL_VALUE\((\d+)\)\) clock_delay"))
    arrivals = {}
    for pin in ["fab_lane[%d]" % i for i in range(16)] + ["fab_clk"]:
        cell = iol(pin, pads)
        eclk_routes = [d for s, d in sdf.into.get(cell + "/ECLK", [])]
        if not eclk_routes:
            raise Missing("no edge clock route to %s" % cell)
        out_low, out_high = output_from_iol(sdf, pin, pads)
        arrivals[pin] = (eclk_routes[0][0] + out_low, eclk_routes[0][1] + out_high)
    lane_skew = max(a[1] for a in arrivals.values()) - min(a[0] for a in arrivals.values())
    budget.row("half of a bit at %g Mb/s" % (2 * clock(frequencies, "link_eclk")), half_bit, "LPF")
    budget.row("edge clock buffer to pad, 17 pins", "%.3f to %.3f" %
               (min(a[0] for a in arrivals.values()), max(a[1] for a in arrivals.values())),
               "SDF, no clock-to-output arc in the I/O cell")
    budget.row("lane to lane skew in the device", lane_skew, "SDF")
    in_bank = budget.assumed("lane_skew_bank")
    banks = budget.assumed("lane_skew_banks")
    board = budget.assumed("link_board_skew")
    total = lane_skew + 2 * (in_bank + banks + board)
    budget.row("lane to lane skew at the fabric pins, peak to peak", total, "derived")
    tolerance = LANE_DESKEW_CYCLES * word
    budget.row("fabric word deskew tolerance, %d word clock cycles" % LANE_DESKEW_CYCLES,
               tolerance, "interface specification, Lanes and words")
    budget.margin("deskew margin", tolerance - total)
    tap = budget.assumed("tap_delay")
    spread = budget.assumed("link_tap_spread")
    jitter = budget.assumed("link_jitter")
    receiver = budget.assumed("fabric_rx_setup_hold")
    budget.row("forwarded clock delay, %d taps" % int(taps), int(taps) * tap, "derived")
    left = (half_bit - abs(int(taps) * tap - half_bit) - spread - in_bank - banks - board -
            jitter - lane_skew)
    budget.row("left for the fabric receiver on the worse side", left, "derived")
    budget.margin("bit sampling margin at the fabric", left - receiver)
    return budget


def grant_lanes(sdf, pads, frequencies, overrides):
    budget = Budget("Grant receive lanes", overrides)
    half_bit = 1000.0 / clock(frequencies, "grant_clk") / 4
    rtl_setting("rtl/link/grant_rx_io.v", r'DEL_MODE\("(ECLK_CENTERED)"\)')
    worst_offset = None
    setup = hold = 0.0
    tap = budget.assumed("tap_delay")
    taps = budget.assumed("eclk_centered_taps")
    for lane in range(2):
        pin = "grant_lane[%d]" % lane
        low, high, pin_setup, pin_hold = input_to_iol(sdf, pin, pads)
        c_low, c_high = clock_to(sdf, "grant_clk", pads, iol(pin, pads) + "/ECLK")
        budget.row("%s pad to IDDRX2F, grant_clk pad to its edge clock" % pin,
                   "%.3f, %.3f" % (high, c_high), "SDF")
        for offset in (c_low - high - taps * tap, c_high - low - taps * tap):
            if worst_offset is None or abs(offset) > abs(worst_offset):
                worst_offset = offset
        setup, hold = max(setup, pin_setup), max(hold, pin_hold)
    budget.row("half of a bit at %g Mb/s" % (2 * clock(frequencies, "grant_clk")), half_bit, "LPF")
    budget.row("clock less data and delay at the IDDRX2F", worst_offset, "derived")
    skew = (budget.assumed("fabric_tx_skew") + budget.assumed("grant_board_skew") +
            budget.assumed("eclk_centered_error"))
    budget.row("IDDRX2F setup, hold", "%.3f, %.3f" % (setup, hold), "SDF SETUPHOLD")
    budget.margin("setup margin", half_bit - skew + worst_offset - setup)
    budget.margin("hold margin", half_bit - skew - worst_offset - hold)
    return budget


def spi(sdf, pads, frequencies, overrides):
    budget = Budget("Host SPI", overrides)
    core = 1000.0 / clock(frequencies, "core_clk")
    sck_half = 40.0
    budget.row("core_clk period", core, "LPF")
    budget.row("SCK half period at 12.5 MHz", sck_half, "interface specification")
    routes = {}
    sync_setup = sync_hold = 0.0
    for pin in ("spi_sck", "spi_cs_n", "spi_mosi"):
        low, high, setup, hold = pad_to_register(sdf, pin, pads)
        routes[pin] = (low, high)
        sync_setup, sync_hold = max(sync_setup, setup), max(sync_hold, hold)
        budget.row("%s pad to its synchronizer" % pin, "%.3f to %.3f" % (low, high), "SDF")
    budget.row("synchronizer setup, hold", "%.3f, %.3f" % (sync_setup, sync_hold),
               "SDF SETUPHOLD")
    buffer_in = budget.assumed("cmos_input_buffer")
    buffer_out = budget.assumed("cmos_output_buffer")
    board = budget.assumed("spi_board")
    miso = fabric_to_pad(sdf, "spi_miso", pads, "I")
    if miso is None:
        raise Missing("no register drives spi_miso in the SDF")
    budget.row("MISO register clock to pad", miso[1], "SDF")
    enable = fabric_to_pad(sdf, "spi_miso", pads, "T")
    if enable is None:
        enable = miso
        budget.notes.append("The SDF has no route to the T input of spi_miso, so the "
                            "enable is taken to be as slow as the data.")
    budget.row("MISO enable register clock to pad", enable[1], "SDF")

    # SCK levels must each be seen by a core_clk edge, and MOSI must be
    # settled when the synchronizer takes the first high SCK
    skew = routes["spi_sck"][1] - routes["spi_mosi"][0]
    budget.margin("SCK high or low time beyond one core_clk cycle",
                  sck_half - core - abs(skew) - 2 * board)
    mosi_late = budget.assumed("spi_host_clock_to_mosi")
    budget.margin("MOSI settled before the edge that sees SCK rise",
                  sck_half - mosi_late - board - sync_setup -
                  max(0.0, routes["spi_mosi"][1] - routes["spi_sck"][0]))
    budget.margin("MOSI held after the last edge that can first see SCK high",
                  sck_half - core - sync_setup - sync_hold - board -
                  max(0.0, routes["spi_sck"][1] - routes["spi_mosi"][0]))

    # MISO changes two to three core_clk cycles after SCK rises
    change_late = 3 * core + routes["spi_sck"][1] + buffer_in + miso[1] + buffer_out + 2 * board
    change_early = 2 * core + routes["spi_sck"][0] + miso[0]
    budget.row("MISO change after SCK rises at the host", "%.3f to %.3f" % (change_early, change_late),
               "derived")
    budget.margin("MISO setup at the host", 2 * sck_half - change_late - budget.assumed("spi_host_setup"))
    budget.margin("MISO hold at the host", change_early - budget.assumed("spi_host_hold"))

    # MISO released within 40 ns of spi_cs_n rising
    release = 2 * core + routes["spi_cs_n"][1] + buffer_in + enable[1] + buffer_out
    budget.row("MISO released after spi_cs_n rises", release, "derived")
    budget.margin("release within the 40 ns of the specification", 40.0 - release)
    return budget


def mdio(sdf, pads, frequencies, overrides):
    budget = Budget("MDIO", overrides)
    period = 32 * 1000.0 / clock(frequencies, "core_clk")
    budget.row("MDC period, core_clk / 32", period, "LPF")
    budget.margin("MDC period beyond the 400 ns of clause 22", period - 400.0)
    budget.margin("MDC high and low beyond 160 ns", period / 2 - 160.0)
    mdc_low, mdc_high = output_from_iol(sdf, "mdc", pads)
    out_low, out_high = output_from_iol(sdf, "mdio", pads)
    pad_in = sdf.edge(pad("mdio", pads) + "/O", iol("mdio", pads) + "/PADDI")
    budget.row("MDC and MDIO output cells to pad", "%.3f, %.3f" % (mdc_high, out_high),
               "SDF, no clock-to-output arc in the I/O cell")
    budget.row("MDIO pad to input cell", pad_in[1], "SDF")
    buffer_in = budget.assumed("cmos_input_buffer")
    buffer_out = budget.assumed("cmos_output_buffer")
    board = budget.assumed("mdio_board")
    phy = budget.assumed("phy_mdio_setup_hold")
    skew = abs(mdc_high - out_low) + buffer_out + board
    budget.margin("MDIO setup and hold at the PHY", period / 2 - skew - phy)
    round_trip = (mdc_high + buffer_out + board + budget.assumed("phy_mdio_output") + board +
                  pad_in[1] + buffer_in + budget.assumed("mdio_input_setup"))
    budget.row("MDC edge to read data at the input cell", round_trip, "derived")
    budget.margin("read sample margin", period - round_trip)
    return budget


def parse_overrides(values):
    overrides = {}
    for item in values:
        name, _, value = item.partition("=")
        if name not in ASSUMED:
            sys.exit("io_budget: unknown figure %s (see --list)" % name)
        overrides[name] = float(value)
    return overrides


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Writes RUN/io_budget.md and prints one line per interface. Fails "
               "when the SDF, a pin or a clock constraint is missing, or when a "
               "margin is negative.")
    parser.add_argument("run", nargs="?", help="routed run folder, e.g. build/pnr/seed2")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace an assumed figure, in ns")
    parser.add_argument("--list", action="store_true", help="list the assumed figures")
    args = parser.parse_args()
    if args.list:
        for name, (value, item, source) in ASSUMED.items():
            print("%-24s %8.3f  %s (%s)" % (name, value, item, source))
        return 0
    if not args.run:
        parser.error("give the run folder")
    overrides = parse_overrides(args.set)

    sdf_path = os.path.join(args.run, "routed.sdf")
    try:
        if not os.path.exists(sdf_path):
            raise Missing("%s not found" % sdf_path)
        sites, frequencies = read_lpf()
        pads = pad_instances()
        print("io_budget: reading %s" % sdf_path)
        sdf = Sdf(sdf_path)
        absent = [p for p in sites if pad(p, pads) not in sdf.types]
        if absent:
            raise Missing("pins not in the SDF: %s" % ", ".join(sorted(absent)))
        budgets = [build(sdf, pads, frequencies, overrides)
                   for build in (rgmii_rx, rgmii_tx, fabric_lanes, grant_lanes, spi, mdio)]
        unplaced = sorted(USED_PINS - set(sites))
        if unplaced:
            raise Missing("pins without a LOCATE in the LPF: %s" % ", ".join(unplaced))
    except Missing as error:
        print("io_budget: error: %s" % error)
        print("io_budget: FAIL")
        return 1

    report = ["# I/O timing budgets", "",
              "From `%s`. Times in ns. A negative margin fails." % sdf_path, ""]
    report += [b.markdown() for b in budgets]
    out = os.path.join(args.run, "io_budget.md")
    with open(out, "w") as handle:
        handle.write("\n".join(report))
    failed = 0
    for budget in budgets:
        label, value = budget.worst()
        state = "pass" if value >= 0 else "FAIL"
        failed += value < 0
        print("io_budget: %-22s %s, worst margin %.3f ns (%s)" % (budget.name, state, value, label))
    print("io_budget: wrote %s" % out)
    print("%d passed, %d failed" % (len(budgets) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
