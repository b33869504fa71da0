#!/usr/bin/env python3
"""Check how the host pins are driven in a synthesized or packed netlist."""

import argparse
import json
import sys

# Each pin: what its data input must be ("register" or a constant)
PINS = {"spi_miso": "register", "irq_n": "0"}


def drivers(module):
    """Map every net bit to the (cell, type, port) that drives it."""
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) in ("output", "inout"):
                for bit in bits:
                    driven.setdefault(bit, []).append((name, cell["type"], port))
    return driven


def source(driven, bits):
    """Describe what drives a one-bit connection."""
    if not bits:
        return "unconnected"
    bit = bits[0]
    if isinstance(bit, str):
        return bit
    found = driven.get(bit, [])
    if len(found) != 1:
        return "%d drivers" % len(found)
    cell_type = found[0][1]
    if cell_type == "TRELLIS_FF":
        return "register"
    if cell_type == "TRELLIS_COMB" and found[0][0].endswith("$PACKER_GND"):
        return "0"
    return cell_type


def inverted_register(module, driven, bits):
    """Whether a bit comes from a register through at most one LUT."""
    kind = source(driven, bits)
    if kind == "register":
        return True
    if kind not in ("TRELLIS_COMB", "LUT4"):
        return False
    cell = module["cells"][driven[bits[0]][0][0]]
    inputs = [cell["connections"].get(p, []) for p in "ABCD"]
    inputs = [b for b in inputs if b and not isinstance(b[0], str)]
    return len(inputs) == 1 and source(driven, inputs[0]) == "register"


def check(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values()
            if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        return ["%s: no single top module" % path]
    module = tops[0]
    driven = drivers(module)
    errors = []
    for pin, data in PINS.items():
        if pin not in module["ports"]:
            errors.append("%s: no port %s" % (path, pin))
            continue
        pad = module["ports"][pin]["bits"][0]
        cells = [(n, c) for n, c in module["cells"].items()
                 if c["type"] in ("$_TBUF_", "TRELLIS_IO")
                 and pad in c["connections"].get("Y" if c["type"] == "$_TBUF_" else "B", [])]
        if len(cells) != 1:
            errors.append("%s: %s has %d tristate buffers, expected one"
                          % (path, pin, len(cells)))
            continue
        name, cell = cells[0]
        if cell["type"] == "$_TBUF_":
            value, enable = cell["connections"]["A"], cell["connections"]["E"]
        else:
            direction = cell.get("parameters", {}).get("DIR")
            if direction != "OUTPUT":
                errors.append("%s: %s pad %s has DIR %s" % (path, pin, name, direction))
            value, enable = cell["connections"]["I"], cell["connections"].get("T", [])
        value_kind = source(driven, value)
        print("pin_drivers: %s %s %s, data from %s, enable from %s"
              % (pin, cell["type"], name, value_kind, source(driven, enable)))
        if value_kind != data:
            errors.append("%s: %s data is %s, expected %s" % (path, pin, value_kind, data))
        if not inverted_register(module, driven, enable):
            errors.append("%s: %s enable is %s, not a register"
                          % (path, pin, source(driven, enable)))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Yosys or nextpnr JSON")
    args = parser.parse_args()
    errors = []
    for path in args.netlists:
        print("pin_drivers: reading %s" % path)
        try:
            errors += check(path)
        except (OSError, ValueError, KeyError) as error:
            errors.append("%s: cannot read: %s" % (path, error))
    for error in errors:
        print("pin_drivers: error: %s" % error)
    print("%d passed, %d failed" % (0 if errors else len(args.netlists),
                                    len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
