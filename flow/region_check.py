#!/usr/bin/env python3
# Floorplan check of a routed netlist

import argparse
import json
import os
import re
import sys

FLOORPLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py")


def load_floorplan(path):
    # Take the functions from the device floorplan and the tables from the
    # file given, which may be the same file or a test case that replaces them
    scope = {"__name__": "floorplan"}
    for source in dict.fromkeys([FLOORPLAN, path]):
        with open(source) as handle:
            exec(compile(handle.read(), source, "exec"), scope)
    for name in ("REGIONS", "LOGIC", "RAM", "RAM_SITES", "region_of", "ram_table"):
        if name not in scope:
            raise ValueError(f"{path} defines no {name}")
    return scope


def tile_of(bel):
    found = re.match(r"X(\d+)/Y(\d+)/", bel)
    return (int(found.group(1)), int(found.group(2))) if found else None


def distance(tile, box):
    x0, y0, x1, y1 = box
    return max(x0 - tile[0], 0, tile[0] - x1) + max(y0 - tile[1], 0, tile[1] - y1)


def main():
    parser = argparse.ArgumentParser(description="List every constrained cell that ended outside "
                                                 "its floorplan region or off its fixed site.")
    parser.add_argument("routed", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--floorplan", default=FLOORPLAN,
                        help="pre-place script whose tables to check against (default flow/floorplan.py)")
    parser.add_argument("--root", default=".", help="folder that the floorplan's RAM_SITES path is relative to")
    args = parser.parse_args()

    print(f"regions: reading {args.floorplan}", flush=True)
    try:
        floorplan = load_floorplan(args.floorplan)
        sites = floorplan["ram_table"](args.root)
    except (OSError, ValueError, SyntaxError) as error:
        print(f"regions: cannot read the floorplan: {error}")
        print("regions: FAIL")
        return 2
    boxes = {region: (x0, y0, x1, y1) for region, x0, y0, x1, y1, _, _ in floorplan["REGIONS"]}

    print(f"regions: reading {args.routed}", flush=True)
    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        top = next(module for module in design["modules"].values() if module.get("cells"))
        cells = top["cells"]
        nets = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                nets.setdefault(bit, []).append(name)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"regions: cannot read {args.routed}: {error}")
        print("regions: FAIL")
        return 2

    # Place every constrained cell against its region or fixed site
    counts = {}
    faults = []
    missing = sorted(set(sites) - set(cells))
    for name in missing:
        faults.append(("fixed sites", name, "DP16KD", f"site {sites[name]}", "not in the netlist"))
    for name, cell in sorted(cells.items()):
        cell_type = cell["type"]
        if cell_type not in floorplan["LOGIC"]:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if name in sites:
            counts["fixed sites"] = counts.get("fixed sites", 0) + 1
            if bel != sites[name]:
                faults.append(("fixed sites", name, cell_type, f"site {sites[name]}", bel or "unplaced"))
            continue
        clock_bits = cell["connections"].get("CLK", [])
        clock = " ".join(nets.get(clock_bits[0], [])) if clock_bits else ""
        region = floorplan["region_of"](name, cell_type, clock, cell.get("attributes", {}).get("src", ""))
        if region is None:
            continue
        box = boxes[region[:-4] if region.endswith("_ram") else region]
        counts[region] = counts.get(region, 0) + 1
        tile = tile_of(bel)
        if tile is None:
            faults.append((region, name, cell_type, f"{region} {box}", "unplaced"))
        elif distance(tile, box):
            faults.append((region, name, cell_type, f"{region} {box}",
                           f"X {tile[0]} Y {tile[1]}, {distance(tile, box)} tiles out"))

    for region in sorted(counts):
        outside = sum(1 for fault in faults if fault[0] == region)
        print(f"regions: {region}, {counts[region]} cells, {outside} outside")
    if not counts:
        print("regions: no constrained cell found, nothing was checked")
        print("regions: FAIL")
        return 1

    if faults:
        print()
        print("| Cell | Type | Region or site | Placed |")
        print("| --- | --- | --- | --- |")
        for _, name, cell_type, region, placed in faults:
            print(f"| {name} | {cell_type} | {region} | {placed} |")
        print()
    print(f"regions: {sum(counts.values())} constrained cells, {len(faults)} outside their region or site")
    print(f"regions: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
