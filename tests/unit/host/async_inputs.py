#!/usr/bin/env python3
# Asynchronous reset input check

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Check that every asynchronous reset of a synthesized ECP5 netlist "
                    "comes from a flip-flop or straight from an allowed port.")
    parser.add_argument("netlist", help="JSON written by synth_ecp5")
    parser.add_argument("ports", nargs="+", help="ports that may drive a reset directly")
    args = parser.parse_args()

    print(f"async inputs: reading {args.netlist}", flush=True)
    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        module = next(module for module in modules.values()
                      if module.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"async inputs: cannot read the netlist: {error}")
        return 2

    # Map every net to what drives it
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                drivers[bit] = ("port", name)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (cell["type"], f"{name}/{pin}")

    # Check the reset pin of every asynchronous flip-flop
    checked = failed = 0
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE", "").strip() != "ASYNC":
            continue
        bits = cell["connections"].get("LSR", [])
        if not bits or not isinstance(bits[0], int):
            continue
        checked += 1
        kind, source = drivers.get(bits[0], ("nothing", "?"))
        if kind == "TRELLIS_FF" and source.endswith("/Q"):
            continue
        if kind == "port" and source in args.ports:
            continue
        # synth_ecp5 inverts an active-low reset pin in a LUT of one input
        if kind == "LUT4":
            lut = module["cells"][source.rsplit("/", 1)[0]]["connections"]
            inputs = [lut[pin][0] for pin in ("A", "B", "C", "D")
                      if pin in lut and isinstance(lut[pin][0], int)]
            if len(inputs) == 1 and drivers.get(inputs[0]) in [("port", port) for port in args.ports]:
                continue
        failed += 1
        print(f"async inputs: {name} is reset by {kind} {source}")

    print(f"async inputs: {checked} asynchronous resets checked, {failed} not from a flip-flop or "
          f"{', '.join(args.ports)}")
    if checked == 0:
        print("async inputs: no asynchronous reset found")
        return 1
    print(f"async inputs: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
