#!/usr/bin/env python3
"""Check the LPF clock constraints and the flow settings against the specification."""

import argparse
import re
import sys

# clock targets of the specification, as named in the LPF
CLOCKS = {
    "ref_clk_25": 25.0,
    "tx_clk": 125.0,
    "core_clk": 75.0,
    "link_eclk": 280.0,
    "link_clk": 140.0,
    "grant_clk": 280.0,
    "u_grant_rx_io.grant_eclk": 280.0,
    "grant_word_clk": 140.0,
}
CLOCKS.update({f"rgmii_rxc[{n}]": 125.0 for n in range(8)})

IO_TYPES = {"LVCMOS33", "LVCMOS25", "LVDS", "LVDS25"}
DIFFERENTIAL = {"fab_lane", "fab_clk", "grant_lane", "grant_clk"}

STATEMENT = [
    ("locate", re.compile(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+[0-9]+)";$')),
    ("iobuf", re.compile(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_]+)+);$')),
    ("frequency", re.compile(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHz;$')),
]

# flow settings that every full run must keep
FLOW_REQUIRED = {
    "flow/synth.sh": ["synth_ecp5 -nowidelut"],
    "flow/pnr.sh": ["--85k", "--package CABGA554", "--speed 7", "--lpf constr/oxted_tm.lpf"],
    "flow/pack_check.sh": ["--85k", "--package CABGA554", "--speed 7", "--lpf constr/oxted_tm.lpf"],
}
FLOW_FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--no-tmdriv"]


def check_lpf(path):
    errors = []
    frequencies = {}
    io_types = {}
    sites = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            for kind, pattern in STATEMENT:
                match = pattern.match(line)
                if match:
                    break
            else:
                errors.append(f"{path}:{number}: cannot parse: {line}")
                continue
            if kind == "frequency":
                name = match.group(2)
                if name in frequencies:
                    errors.append(f"{path}:{number}: second FREQUENCY for {name}")
                frequencies[name] = float(match.group(3))
            elif kind == "iobuf":
                settings = dict(item.split("=") for item in match.group(2).split())
                io_types[match.group(1)] = settings
            else:
                sites[match.group(1)] = match.group(2)

    print(f"constraints: {len(sites)} located ports, {len(io_types)} I/O buffers, "
          f"{len(frequencies)} clock constraints")

    for name, mhz in CLOCKS.items():
        if name not in frequencies:
            errors.append(f"clock {name}: no FREQUENCY constraint")
        elif abs(frequencies[name] - mhz) > 1e-6:
            errors.append(f"clock {name}: FREQUENCY {frequencies[name]} MHz, "
                          f"the specification says {mhz} MHz")
    for name in frequencies:
        if name not in CLOCKS:
            errors.append(f"clock {name}: FREQUENCY on a name the specification does not list")

    for port in sites:
        settings = io_types.get(port)
        if settings is None:
            errors.append(f"port {port}: located but has no IOBUF")
            continue
        io_type = settings.get("IO_TYPE")
        if io_type not in IO_TYPES:
            errors.append(f"port {port}: IO_TYPE {io_type} is not allowed")
        base = port.split("[")[0]
        if base in DIFFERENTIAL and not (io_type or "").startswith("LVDS"):
            errors.append(f"port {port}: the fabric and grant lanes must be LVDS")
        if base in ("grant_lane", "grant_clk") and settings.get("DIFFRESISTOR") != "100":
            errors.append(f"port {port}: grant inputs need DIFFRESISTOR=100")
        if base.startswith("rgmii") or base in ("mdc", "mdio", "spi_sck", "spi_cs_n",
                                                "spi_mosi", "spi_miso", "irq_n", "rst_n"):
            if io_type != "LVCMOS33":
                errors.append(f"port {port}: 3.3 V banks need LVCMOS33, not {io_type}")
    for port in io_types:
        if port not in sites:
            errors.append(f"port {port}: IOBUF without LOCATE")
    return errors


def check_flow(paths):
    errors = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for setting in FLOW_REQUIRED.get(path, []):
            if setting not in text:
                errors.append(f"{path}: missing flow setting '{setting}'")
        for setting in FLOW_FORBIDDEN:
            if setting in text:
                errors.append(f"{path}: forbidden flow setting '{setting}'")
        print(f"constraints: checked flow settings of {path}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--flow", nargs="*", default=["flow/synth.sh", "flow/pnr.sh",
                                                      "flow/pack_check.sh"])
    args = parser.parse_args()
    errors = check_lpf(args.lpf) + check_flow(args.flow)
    for error in errors:
        print("constraints: " + error)
    print(f"constraints: {'FAIL' if errors else 'PASS'} with {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
