# Floorplan regions for nextpnr-ecp5 (--pre-place)

import os

# Regions in tiles, X 0 to 126 left to right and Y 0 to 95 top to bottom.
# The block RAM rows are at Y 22, 46, 70 and 82.
REGIONS = [
    # shared buffer, in the middle of the lower three block RAM rows
    ("buffer", 24, 40, 104, 90, ["u_core.u_shared_buffer."], None),

    # receive side of each top port, above its own pins, on its own clock
    # only, because the port FIFO's read side belongs beside the lanes
    ("port0", 0, 0, 32, 28, ["port[0]."], "rgmii_rxc"),
    ("port1", 4, 0, 40, 28, ["port[1]."], "rgmii_rxc"),
    ("port2", 40, 0, 76, 28, ["port[2]."], "rgmii_rxc"),
    ("port3", 60, 0, 96, 28, ["port[3]."], "rgmii_rxc"),
    ("port4", 84, 0, 120, 28, ["port[4]."], "rgmii_rxc"),
    ("port5", 94, 0, 126, 28, ["port[5]."], "rgmii_rxc"),

    # bottom ports, whose receive clocks enter on the right
    ("port67", 88, 64, 126, 95, ["port[6].", "port[7]."], "rgmii_rxc"),

    # Cell manager and PAUSE levels, between the lanes, the buffer and the
    # reader. Unconstrained, the cell manager's stage 2 adders were placed
    # 32 to 45 rows from its count registers.
    ("cells", 58, 28, 88, 56, ["u_core.u_cell_manager.", "u_pause_ctrl."], None),

    # link side, beside the fabric lanes on the left
    ("link", 0, 16, 40, 84, ["u_framer.", "u_tx_fifo.", "u_core.u_reader."], None),

    # grant receiver, beside its lanes on the right
    ("grant", 92, 20, 126, 72, ["u_grant_rx."], None),
]

# Source files of each region's units. A flip-flop takes its name after
# synthesis from a net, which can belong to another unit (host block counters
# named after the buffer's rd_single, transmit FIFO registers named after the
# grant receiver), and so a cell is constrained only when the source file
# that synthesis recorded for it is one of its region's. A cell with no RTL
# file in its source keeps the region of its name.
COMMON = "rtl/common/"
SOURCES = {
    "buffer": ["rtl/core/shared_buffer.v"],
    "port": ["rtl/port/", COMMON, "rtl/top/clock_monitor.v"],
    "link": ["rtl/link/framer.v", "rtl/link/tx_fifo.v", "rtl/core/reader.v", COMMON],
    "grant": ["rtl/link/grant_rx.v", "rtl/link/grant_lane.v", COMMON],
    "cells": ["rtl/core/cell_manager.v", "rtl/core/pause_ctrl.v", COMMON],
}

# Constrain only flip-flops and block RAMs. The names of LUTs and carry
# chains after synthesis come from the nets they drive, which often belong
# to another unit, and with them constrained the placer's legaliser had not
# finished after 14 minutes. The LUTs follow their flip-flops, and the I/O
# cells and clock buffers are placed by the LPF. A region with a clock takes
# only the flip-flops on that clock.
LOGIC = {"TRELLIS_FF", "DP16KD"}

# Block RAMs go to a region of their own, cut down to the block RAM sites of
# the unit's rectangle. The annealer that refines the static placement can
# push a constrained cell out of its region when another cell takes its
# site, and it then draws the cell's new sites around the nearest point of
# the region's box. With the buffer's edge at X 104 and its last block RAM
# column at X 102, a block RAM pushed to X 105 found no site there, and the
# annealer looped without end.
RAM = "DP16KD"

# Every block RAM is placed on the site that a routed run gave it, listed in
# flow/ram_sites.txt. With 173 of the 208 sites used, the static placer's
# spreading can take hours to bring the block RAM overlap under the 15 % at
# which it legalises them, and it did not on two seeds of eleven. Placed
# cells are fixed from the start and the annealer never moves them. A block
# RAM that the table does not list keeps its unit's region.
RAM_SITES = "flow/ram_sites.txt"

# Sites changed since that run, by hand, for block RAMs that are new or moved
# to make room for them. A site of "-" takes a block RAM off the table.
RAM_MOVES = "flow/ram_moves.txt"


def read_ram_sites(path):
    sites = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, bel = line.split()
            sites[name] = bel
    return sites


def ram_table(root="."):
    if not RAM_SITES:
        return {}
    sites = read_ram_sites(os.path.join(root, RAM_SITES))
    if RAM_MOVES:
        for name, bel in read_ram_sites(os.path.join(root, RAM_MOVES)).items():
            if bel == "-":
                sites.pop(name, None)
            else:
                sites[name] = bel
    shared = {}
    for name, bel in sites.items():
        shared.setdefault(bel, []).append(name)
    clashes = [names for names in shared.values() if len(names) > 1]
    if clashes:
        raise ValueError(f"floorplan: {len(clashes)} block RAM sites are given twice, "
                         f"for example to {' and '.join(clashes[0])}")
    return sites


def clock_of(cell):
    for port, info in cell.ports:
        if port == "CLK" and info.net is not None:
            return info.net.name
    return ""


def from_unit(region, source):
    files = [part.split(":")[0] for part in source.split("|") if "rtl/" in part]
    unit = region.rstrip("0123456789")
    if not files or unit not in SOURCES:
        return True
    return any(path in files[0] for path in SOURCES[unit])


def region_of(name, cell_type, clock, source=""):
    for region, x0, y0, x1, y1, prefixes, region_clock in REGIONS:
        if not any(name.startswith(prefix) for prefix in prefixes):
            continue
        if not from_unit(region, source):
            continue
        if region_clock is None or (cell_type == "TRELLIS_FF" and region_clock in clock):
            return region + "_ram" if cell_type == RAM else region
    return None


def source_of(cell):
    try:
        return str(cell.attrs["src"])
    except Exception:
        return ""


def cell_region(name, cell):
    return region_of(name, cell.type, clock_of(cell), source_of(cell))


def inside(tile, box):
    x0, y0, x1, y1 = box
    return x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1


def bounds(tiles):
    xs = [x for x, y in tiles]
    ys = [y for x, y in tiles]
    return min(xs), min(ys), max(xs), max(ys)


def stranded_sites(region_tiles, region_sites, type_tiles):
    """Sites of a type from which the annealer can draw no site of the region.

    A cell outside its region is moved to the nearest point of the box around
    the region's tiles, and the draw starts there. When that point is itself
    a site of the region, the draw succeeds whatever its diameter.
    """
    x0, y0, x1, y1 = bounds(region_tiles)
    stuck = []
    for x, y in type_tiles:
        nearest = (min(max(x, x0), x1), min(max(y, y0), y1))
        if nearest not in region_sites:
            stuck.append((abs(x - nearest[0]) + abs(y - nearest[1]), x, y))
    return [(x, y) for distance, x, y in sorted(stuck)]


def check_region(name, box, all_tiles, type_tiles, cell_type, count):
    """Return the faults that would stall or overfill one region."""
    faults = []
    region_tiles = {tile for tile in all_tiles if inside(tile, box)}
    region_sites = {tile for tile in type_tiles if tile in region_tiles}
    sites = sum(type_tiles[tile] for tile in region_sites)
    if count > sites:
        faults.append(f"{name} takes {count} {cell_type} on {sites} sites")
    stuck = stranded_sites(region_tiles, region_sites, type_tiles)
    if stuck:
        x, y = stuck[0]
        faults.append(f"{name} has no {cell_type} site at the edge nearest to X {x} Y {y}, "
                      f"where the annealer can push a cell ({len(stuck)} such sites)")
    return faults, sites


# Make the regions, check them against the device and constrain the cells
if "ctx" in globals():
    tiles = {}
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        kinds = tiles.setdefault((loc.x, loc.y), {})
        kind = ctx.getBelType(bel)
        kinds[kind] = kinds.get(kind, 0) + 1

    # place the listed block RAMs on their sites
    ram_sites = ram_table()
    names = set()
    for name, cell in ctx.cells:
        if cell.type == RAM:
            names.add(name)
    unknown = sorted(set(ram_sites) - names)
    if unknown:
        raise RuntimeError(f"floorplan: {len(unknown)} block RAMs of {RAM_SITES} and {RAM_MOVES} "
                           f"are not in the netlist, for example {unknown[0]}")
    for name, cell in ctx.cells:
        if name in ram_sites:
            cell.setAttr("BEL", ram_sites[name])
    print(f"floorplan: {len(ram_sites)} block RAMs placed from {RAM_SITES} and {RAM_MOVES}, "
          f"{len(names - set(ram_sites))} left to the placer")

    # count each region's cells by type
    counts = {}
    for name, cell in ctx.cells:
        if cell.type not in LOGIC or name in ram_sites:
            continue
        region = cell_region(name, cell)
        if region is not None:
            counts[(region, cell.type)] = counts.get((region, cell.type), 0) + 1

    # cut each block RAM region down to the sites in its unit's rectangle
    boxes = {}
    for region, x0, y0, x1, y1, prefixes, clock in REGIONS:
        boxes[region] = (x0, y0, x1, y1)
        if counts.get((region + "_ram", RAM)):
            ram_sites = [tile for tile, kinds in tiles.items()
                         if RAM in kinds and inside(tile, (x0, y0, x1, y1))]
            boxes[region + "_ram"] = bounds(ram_sites)

    # check every region against every type constrained to it
    faults = []
    for (region, cell_type), count in sorted(counts.items()):
        type_tiles = {tile: kinds[cell_type] for tile, kinds in tiles.items() if cell_type in kinds}
        found, sites = check_region(region, boxes[region], tiles, type_tiles, cell_type, count)
        faults += found
        print(f"floorplan: region {region} {boxes[region]}, {count} {cell_type} on {sites} sites")
    if faults:
        for fault in faults:
            print(f"floorplan: FAIL {fault}")
        raise RuntimeError(f"floorplan: {len(faults)} faults would stall or overfill the placer")

    for region, box in boxes.items():
        ctx.createRectangularRegion(region, *box)
    for name, cell in ctx.cells:
        if cell.type not in LOGIC or name in ram_sites:
            continue
        region = cell_region(name, cell)
        if region is not None:
            ctx.constrainCellToRegion(name, region)
    print(f"floorplan: PASS, {len(boxes)} regions, {sum(counts.values())} cells constrained")
