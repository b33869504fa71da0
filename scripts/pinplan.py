#!/usr/bin/env python3
"""Pin and bank plan of oxted_tm."""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
TOTAL_PINS = 145

SIDE = {0: "top", 1: "top", 2: "right", 3: "right",
        4: "bottom", 8: "bottom", 6: "left", 7: "left"}
VCCIO = {0: 3.3, 1: 3.3, 3: 3.3, 4: 3.3, 8: 3.3, 2: 2.5, 6: 2.5, 7: 2.5}
STANDARD_VOLTS = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# sysCONFIG pins that the master SPI flash needs, by function name
FLASH_FUNCTIONS = ("CSSPIN", "MOSI", "MISO", "IO2")

RGMII_ORDER = (["rgmii_rxc", "rgmii_rx_ctl"] +
               ["rgmii_rxd.%d" % i for i in range(4)] +
               ["rgmii_txc", "rgmii_tx_ctl"] +
               ["rgmii_txd.%d" % i for i in range(4)])


def port_bits(port):
    """Top-level bits of one RGMII port, in plan order."""
    bits = []
    for name in RGMII_ORDER:
        if "." in name:
            base, index = name.split(".")
            bits.append("%s[%d]" % (base, 4 * port + int(index)))
        else:
            bits.append("%s[%d]" % (name, port))
    return bits


def load_database():
    base = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    path = os.path.join(base, "ECP5", DEVICE, "iodb.json")
    if not os.path.exists(path):
        sys.exit("pinplan: Trellis database not found at %s "
                 "(set TRELLIS_DB)" % path)
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m
                for m in database["pio_metadata"]}
    pins = {}
    for pin, loc in database["packages"][PACKAGE].items():
        meta = metadata[(loc["row"], loc["col"], loc["pio"])]
        pins[pin] = {"row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                     "bank": meta["bank"],
                     "function": meta.get("function", "")}
    return pins


def pin_by_function(pins, function):
    found = [p for p, info in pins.items() if info["function"] == function]
    if len(found) != 1:
        sys.exit("pinplan: %d pins carry %s" % (len(found), function))
    return found[0]


def complement(pins, pin):
    """The other pin of a pin's differential pair, or None."""
    info = pins[pin]
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    if partner is None:
        return None
    for other, other_info in pins.items():
        if (other_info["row"], other_info["col"], other_info["pio"]) == \
                (info["row"], info["col"], partner):
            return other
    return None


def bank_pins(pins, bank):
    """Pins of a bank in order along its edge."""
    listed = [p for p, info in pins.items() if info["bank"] == bank]
    return sorted(listed, key=lambda p: (pins[p]["row"], pins[p]["col"],
                                         pins[p]["pio"]))


def make_plan(pins):
    """Assign every port bit a pin and an I/O standard."""
    plan = {}

    def place(bit, pin, standard, **extra):
        plan[bit] = dict(pin=pin, standard=standard, **extra)

    # Clock pins first
    rxc_functions = ["PCLKT0_0", "PCLKT0_1", "GR_PCLK0_0",
                     "PCLKT1_0", "PCLKT1_1", "GR_PCLK1_0",
                     "PCLKT3_0", "PCLKT3_1"]
    for port, function in enumerate(rxc_functions):
        place("rgmii_rxc[%d]" % port, pin_by_function(pins, function),
              "LVCMOS33")
    place("ref_clk_25", pin_by_function(pins, "LLC_GPLL0T_IN"), "LVCMOS25")
    place("grant_clk", pin_by_function(pins, "PCLKT2_0"), "LVDS",
          diffresistor=100)

    def free_pins(bank, skip_functions=True):
        used = set()
        for entry in plan.values():
            used.add(entry["pin"])
            if entry["standard"] == "LVDS":
                used.add(complement(pins, entry["pin"]))
        return [p for p in bank_pins(pins, bank) if p not in used and
                not (skip_functions and pins[p]["function"])]

    # Top ports fill banks 0 and 1 exactly, port by port
    top_bits = []
    for port in range(6):
        top_bits += [b for b in port_bits(port) if not b.startswith("rgmii_rxc")]
    top_pins = free_pins(0, False) + free_pins(1, False)
    for bit, pin in zip(top_bits, top_pins):
        place(bit, pin, "LVCMOS33")

    # Bottom ports: port 6 and three inputs of port 7 in bank 4
    bottom_bits = [b for b in port_bits(6) if not b.startswith("rgmii_rxc")]
    bottom_bits += ["rgmii_rx_ctl[7]", "rgmii_rxd[28]", "rgmii_rxd[29]"]
    for bit, pin in zip(bottom_bits, free_pins(4)):
        place(bit, pin, "LVCMOS33")

    # Port 7 on the bank 8 pins that master SPI leaves alone. PHY outputs
    # go on D7 and D6, which only slave parallel mode uses.
    bank8 = {"D7/IO7": "rgmii_rxd[30]", "D6/IO6": "rgmii_rxd[31]",
             "D5/MISO2/IO5": "rgmii_txc[7]", "D4/MOSI2/IO4": "rgmii_tx_ctl[7]",
             "SN/CSN": "rgmii_txd[28]", "CS1N": "rgmii_txd[29]",
             "D3/IO3": "rgmii_txd[30]", "DOUT/CSON": "rgmii_txd[31]"}
    for function, bit in bank8.items():
        place(bit, pin_by_function(pins, function), "LVCMOS33")

    # Management, host and reset in bank 3
    for bit, pin in zip(["mdc", "mdio", "spi_sck", "spi_cs_n", "spi_mosi",
                         "spi_miso", "irq_n", "rst_n"], free_pins(3)):
        place(bit, pin, "LVCMOS33")
    plan["mdio"]["pullmode"] = "UP"
    plan["irq_n"]["pullmode"] = "UP"
    plan["spi_miso"]["pullmode"] = "NONE"

    # Grant lanes on true pins of A/B pairs beside the grant clock
    pairs = [p for p in reversed(free_pins(2)) if pins[p]["pio"] == "A"]
    for lane in range(2):
        place("grant_lane[%d]" % lane, pairs[lane], "LVDS", diffresistor=100)

    # Fabric lanes: bank 7 from the top, then the clock and bank 6
    fabric_bits = (["fab_lane[%d]" % i for i in range(8)] + ["fab_clk"] +
                   ["fab_lane[%d]" % i for i in range(8, 16)])
    pairs = [p for p in free_pins(7, False) + free_pins(6, False)
             if pins[p]["pio"] == "A" and complement(pins, p)]
    for bit, pin in zip(fabric_bits, pairs):
        place(bit, pin, "LVDS")

    return plan


def expected_ports():
    """Every top-level bit with its direction and plan group."""
    ports = {}
    for port in range(8):
        for bit in port_bits(port):
            direction = "out" if "_tx" in bit else "in"
            ports[bit] = (direction, "port%d" % port)
    for bit in ["ref_clk_25", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi"]:
        ports[bit] = ("in", bit)
    for bit in ["mdc", "spi_miso", "irq_n"]:
        ports[bit] = ("out", bit)
    ports["mdio"] = ("inout", "mdio")
    for lane in range(16):
        ports["fab_lane[%d]" % lane] = ("out", "fabric")
    ports["fab_clk"] = ("out", "fabric")
    for lane in range(2):
        ports["grant_lane[%d]" % lane] = ("in", "grant")
    ports["grant_clk"] = ("in", "grant")
    return ports


def allowed_banks(bit, group):
    if bit.startswith("rgmii_rxc["):
        port = int(bit[10:-1])
        return {0} if port < 3 else {1} if port < 6 else {3}
    if group in ("port0", "port1"):
        return {0}
    if group == "port2":
        return {1} if bit.startswith("rgmii_txd[") else {0}
    if group in ("port3", "port4", "port5"):
        return {1}
    if group == "port6":
        return {4}
    if group == "port7":
        return {4, 8}
    if group == "grant":
        return {2}
    if group == "fabric":
        return {6, 7}
    if group == "ref_clk_25":
        return {6, 7}
    return {3}


def pic_has_delay(info):
    """Whether the I/O logic tile of a pin carries the DELAY setting."""
    base = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    grid = _tilegrid(base)
    prefix = "MIB_R%dC%d:" % (info["row"], info["col"])
    for name in grid:
        if name.startswith(prefix) and "PIC" in name.split(":")[1]:
            kind = name.split(":")[1]
            with open(os.path.join(base, "ECP5", "tiledata", kind, "bits.db")) as handle:
                if "DELAY.DEL_VALUE" not in handle.read():
                    return False
    return True


_GRID = {}


def _tilegrid(base):
    if base not in _GRID:
        with open(os.path.join(base, "ECP5", DEVICE, "tilegrid.json")) as handle:
            _GRID[base] = json.load(handle)
    return _GRID[base]


def check_plan(pins, plan):
    """Return a list of every rule that the plan breaks."""
    errors = []
    ports = expected_ports()

    # Every bit exactly once, nothing extra
    for bit in ports:
        if bit not in plan:
            errors.append("%s has no pin" % bit)
    for bit in plan:
        if bit not in ports:
            errors.append("%s is not a port of oxted_tm" % bit)

    # No pin used twice, complements included
    owner = {}

    def claim(pin, bit):
        if pin in owner:
            errors.append("pin %s used by %s and %s" % (pin, owner[pin], bit))
        owner[pin] = bit

    for bit, entry in sorted(plan.items()):
        pin = entry["pin"]
        if pin not in pins:
            errors.append("%s on %s, which is not a %s pin" %
                          (bit, pin, PACKAGE))
            continue
        claim(pin, bit)
        if entry["standard"] == "LVDS":
            other = complement(pins, pin)
            if other is None:
                errors.append("%s on %s, which is not the true pin of a "
                              "pair" % (bit, pin))
            else:
                claim(other, bit + " (complement)")

    # Banks, voltages, pairs, clocks and configuration pins
    lvds_outputs = 0
    for bit, entry in sorted(plan.items()):
        pin = entry["pin"]
        if pin not in pins or bit not in ports:
            continue
        info = pins[pin]
        direction, group = ports[bit]
        bank = info["bank"]
        if bank not in allowed_banks(bit, group):
            errors.append("%s on %s in bank %d, plan has bank %s" %
                          (bit, pin, bank, sorted(allowed_banks(bit, group))))
        volts = STANDARD_VOLTS.get(entry["standard"])
        if volts is None:
            errors.append("%s has unknown standard %s" %
                          (bit, entry["standard"]))
        elif volts != VCCIO[bank]:
            errors.append("%s is %s in bank %d at %.1f V" %
                          (bit, entry["standard"], bank, VCCIO[bank]))
        differential = group in ("grant", "fabric")
        if differential != (entry["standard"] == "LVDS"):
            errors.append("%s has the wrong standard %s" %
                          (bit, entry["standard"]))
        if entry["standard"] == "LVDS":
            if direction == "out":
                lvds_outputs += 1
                if info["pio"] != "A" or SIDE[bank] not in ("left", "right"):
                    errors.append("%s is an LVDS output on %s (PIO %s, %s "
                                  "side), not on the A pin of a true-LVDS "
                                  "pair" % (bit, pin, info["pio"], SIDE[bank]))
            elif info["pio"] not in ("A", "C"):
                errors.append("%s is an LVDS input on the complement pin %s"
                              % (bit, pin))
            if direction == "in" and entry.get("diffresistor") != 100:
                errors.append("%s lacks the 100-ohm termination" % bit)
        if bit.startswith("rgmii_rxc[") or bit == "grant_clk":
            if not info["function"].startswith(("PCLKT", "GR_PCLK")):
                errors.append("clock input %s on %s, which is not "
                              "clock-capable" % (bit, pin))
        if bit == "grant_clk" and info["function"] != "PCLKT2_0":
            errors.append("grant_clk must be on PCLKT2_0")
        if bit == "ref_clk_25" and info["function"] not in \
                ("LLC_GPLL0T_IN", "ULC_GPLL0T_IN"):
            errors.append("ref_clk_25 on %s, not a left PLL input" % pin)
        if any(f in info["function"].split("/") for f in FLASH_FUNCTIONS):
            errors.append("%s on %s, which the configuration flash needs "
                          "(%s)" % (bit, pin, info["function"]))
        if not pic_has_delay(info):
            errors.append("%s on %s, whose I/O logic tile has no delay setting "
                          "in the database, so ecppack cannot pack its DDR "
                          "register" % (bit, pin))

    if lvds_outputs != 17:
        errors.append("%d LVDS outputs, expected 17" % lvds_outputs)
    if len(owner) != TOTAL_PINS:
        errors.append("%d package pins used, expected %d" %
                      (len(owner), TOTAL_PINS))
    return errors


def apply_override(plan, path):
    """Replace entries of the plan, to test the checker on a bad plan."""
    with open(path) as handle:
        override = json.load(handle)
    for bit, pin in override.get("pins", {}).items():
        plan.setdefault(bit, {"standard": "LVCMOS33"})["pin"] = pin
    for bit, standard in override.get("standards", {}).items():
        plan[bit]["standard"] = standard
    for bit in override.get("remove", []):
        plan.pop(bit, None)


def sort_key(bit):
    if "[" in bit:
        base, index = bit[:-1].split("[")
        return (base, int(index))
    return (bit, -1)


def write_lpf(pins, plan):
    lines = ["# Generated by scripts/pinplan.py from the Trellis database "
             "for %s %s. Do not edit." % (DEVICE, PACKAGE), ""]

    def block(title, bits):
        lines.append("# " + title)
        for bit in bits:
            entry = plan[bit]
            lines.append('LOCATE COMP "%s" SITE "%s";' % (bit, entry["pin"]))
            attributes = "IO_TYPE=%s" % entry["standard"]
            if "diffresistor" in entry:
                attributes += " DIFFRESISTOR=%d" % entry["diffresistor"]
            if "pullmode" in entry:
                attributes += " PULLMODE=%s" % entry["pullmode"]
            lines.append('IOBUF PORT "%s" %s;' % (bit, attributes))
        lines.append("")

    def frequency(kind, name, mhz):
        lines.append('FREQUENCY %s "%s" %s MHz;' % (kind, name, mhz))

    block("Reference clock and system PLL", ["ref_clk_25"])
    frequency("PORT", "ref_clk_25", 25)
    frequency("NET", "tx_clk", 125)
    frequency("NET", "core_clk", 75)
    lines.append("")

    for port in range(8):
        block("RGMII port %d" % port, port_bits(port))
        frequency("PORT", "rgmii_rxc[%d]" % port, 125)
        lines.append("")

    block("Fabric link", ["fab_lane[%d]" % i for i in range(16)] + ["fab_clk"])
    frequency("NET", "link_eclk", 280)
    frequency("NET", "link_clk", 140)
    lines.append("")

    block("Grant link", ["grant_clk", "grant_lane[0]", "grant_lane[1]"])
    frequency("PORT", "grant_clk", 280)
    frequency("NET", "u_grant_rx_io.grant_eclk", 280)
    frequency("NET", "grant_word_clk", 140)
    lines.append("")

    block("Host bus, management and reset",
          ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "mdc",
           "mdio", "rst_n"])

    return "\n".join(lines).rstrip() + "\n"


def write_pinout(pins, plan):
    rows = []
    for bit in sorted(plan, key=sort_key):
        entry = plan[bit]
        info = pins[entry["pin"]]
        pin = entry["pin"]
        if entry["standard"] == "LVDS":
            pin += " / " + complement(pins, entry["pin"])
        standard = entry["standard"]
        if "diffresistor" in entry:
            standard += ", 100 ohm"
        if entry.get("pullmode") == "UP":
            standard += ", pull-up"
        if entry.get("pullmode") == "NONE":
            standard += ", no pull"
        rows.append((bit, pin, str(info["bank"]), SIDE[info["bank"]],
                     standard, info["function"] or ""))

    header = ("Port", "Pin", "Bank", "Side", "I/O standard", "Pin function")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(6)]
    rule = "  ".join("=" * w for w in widths)

    def row(values):
        return "  ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip()

    table = [rule, row(header), rule] + [row(r) for r in rows] + [rule]
    text = PINOUT_TEXT.format(total=TOTAL_PINS, device=DEVICE,
                              package=PACKAGE)
    return text + "\n".join(table) + "\n"


PINOUT_TEXT = """\
Pin and bank plan
=================

.. This file is generated by scripts/pinplan.py. Do not edit it.

The device uses {total} pins of the {device} in the {package} package. The
pins and banks come from the Trellis database, and ``scripts/pinplan.py``
writes both this table and ``constr/oxted_tm.lpf``. You should change the
script and run it again rather than edit either file.

Banks
-----

====  ======  =====  =====================================================
Bank  Side    VCCIO  Use
====  ======  =====  =====================================================
0     top     3.3 V  ports 0 and 1, first 8 pins of port 2
1     top     3.3 V  last 4 pins of port 2 (TXD), ports 3 to 5
4     bottom  3.3 V  port 6 except RXC, RX_CTL and RXD[1:0] of port 7
8     bottom  3.3 V  TXC, TX_CTL, TXD and RXD[3:2] of port 7
3     right   3.3 V  RXC of ports 6 and 7, MDC, MDIO, host SPI, irq_n, rst_n
2     right   2.5 V  grant lanes and grant clock, LVDS with 100-ohm termination
6, 7  left    2.5 V  fabric lanes and clock (true LVDS), 25 MHz reference
====  ======  =====  =====================================================

The pins of a port are taken in the order RXC, RX_CTL, RXD[3:0], TXC,
TX_CTL, TXD[3:0], so the first 8 pins of port 2 are its receive pins with
TXC and TX_CTL. The receive clocks of ports 0 to 5 use the PCLKT pins and one
GR_PCLK pin of banks 0 and 1. Banks 4 and 8 have no clock input, so the
receive clocks of ports 6 and 7 enter bank 3 on PCLKT3_0 and PCLKT3_1.

The fabric lanes and the forwarded fabric clock each use the A pin of an A/B
pair, since only those pairs have true LVDS output drivers. The grant lanes
use A pins as well. The grant clock is on PCLKT2_0, which is the C pin of a
C/D pair. This is allowed because a differential input, unlike a true LVDS
output, may use a C/D pair. The complement pin of every differential pair is
listed with its true pin and carries nothing else. The 25 MHz reference
enters the lower-left PLL on its dedicated input LLC_GPLL0T_IN, so the link
PLL is fed without the primary clock network.

Configuration pins
------------------

All 13 pins of bank 8 are sysCONFIG pins. The configuration flash uses
CSSPIN, MOSI (D0) and MISO (D1) in standard SPI mode, and D2 is kept free.
WRITEN is left unused, because its I/O logic tile has no delay setting in
the Trellis database and ecppack cannot pack a DDR register there. Eight
pins are shared with port 7 and are safe for these reasons:

* the device configures in master SPI mode without quad reads, which does
  not use SN, CS1N, D3, DOUT/CSON or D4 to D7, and all of them become user
  I/O after configuration;
* the two PHY outputs (RXD[3:2]) are placed on D7 and D6, which are
  configuration inputs only in slave parallel mode, so nothing drives
  against the PHY;
* TXD[3] is placed on DOUT/CSON because it is the only pin that the device
  may drive during configuration, and the PHY ignores TXD while TX_CTL is
  low.

Bank 8 must be powered at 3.3 V, which matches the flash.

Pins
----

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="check the plan and the generated files, "
                             "write nothing")
    parser.add_argument("--override", help="JSON file replacing plan entries")
    args = parser.parse_args()

    print("pinplan: reading the Trellis database")
    pins = load_database()
    plan = make_plan(pins)
    if args.override:
        print("pinplan: applying %s" % args.override)
        apply_override(plan, args.override)

    print("pinplan: checking %d port bits" % len(plan))
    errors = check_plan(pins, plan)
    for error in errors:
        print("pinplan: error: %s" % error)
    if errors:
        print("pinplan: %d errors" % len(errors))
        return 1

    lpf = write_lpf(pins, plan)
    pinout = write_pinout(pins, plan)
    outputs = {os.path.join(ROOT, "constr", "oxted_tm.lpf"): lpf,
               os.path.join(ROOT, "doc", "pinout.rst"): pinout}
    if args.check:
        stale = 0
        for path, text in outputs.items():
            current = open(path).read() if os.path.exists(path) else ""
            if current != text:
                print("pinplan: error: %s is out of date" % path)
                stale += 1
        if stale:
            return 1
        print("pinplan: plan and generated files agree, %d pins"
              % TOTAL_PINS)
        return 0

    for path, text in outputs.items():
        with open(path, "w") as handle:
            handle.write(text)
        print("pinplan: wrote %s" % os.path.relpath(path, ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
