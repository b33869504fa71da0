# Move stray constrained cells back into their regions (nextpnr --pre-route)

# nextpnr's annealer checks the region of the cell that it moves but not of
# the cell that the move displaces, which takes the mover's old site. A
# constrained flip-flop can so end up outside its region, and at the low
# temperatures of the end of annealing it is seldom drawn back. This script
# runs after placement and puts each such cell on the nearest free legal
# site of its region. A flip-flop fed through DI shares its slice with its
# LUT and is left in place, for the check after routing to report.

import os

# Take the functions and tables of the floorplan without running its
# pre-place part, then the tables of FLOORPLAN_TABLES if it is set
tables = {}
for source in dict.fromkeys(["flow/floorplan.py", os.environ.get("FLOORPLAN_TABLES", "flow/floorplan.py")]):
    with open(source) as handle:
        exec(compile(handle.read(), source, "exec"), tables)
ram_sites = tables["ram_table"]()
boxes = {region: (x0, y0, x1, y1) for region, x0, y0, x1, y1, _, _ in tables["REGIONS"]}


def box_of(region):
    return boxes[region[:-4] if region.endswith("_ram") else region]


def outside_by(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def fed_by_lut(cell):
    for port, info in cell.ports:
        if port == "DI" and info.net is not None:
            return True
    return False


# Find the stray cells
strays = []
for name, cell in ctx.cells:
    if cell.type not in tables["LOGIC"] or name in ram_sites or not cell.bel:
        continue
    region = tables["cell_region"](name, cell)
    if region is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    if outside_by(loc.x, loc.y, box_of(region)):
        strays.append((name, cell, region, loc.x, loc.y))
print(f"region_repair: {len(strays)} constrained cells outside their regions after placement")

# Index the sites of each stray's type inside its region
sites = {}
for name, cell, region, x, y in strays:
    sites.setdefault((cell.type, region), [])
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    for cell_type, region in sites:
        if bel_type == cell_type and not outside_by(loc.x, loc.y, box_of(region)):
            sites[(cell_type, region)].append((loc.x, loc.y, bel))

# Move each stray to the nearest free site where its slice stays legal
moved = 0
for name, cell, region, x, y in strays:
    if fed_by_lut(cell):
        print(f"region_repair: {name} left at X {x} Y {y}, its D input comes from its slice's LUT")
        continue
    old = cell.bel
    candidates = sorted(sites[(cell.type, region)], key=lambda site: abs(site[0] - x) + abs(site[1] - y))
    for site_x, site_y, bel in candidates[:2000]:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            moved += 1
            print(f"region_repair: {name} moved from X {x} Y {y} to X {site_x} Y {site_y} in {region}")
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, STRENGTH_WEAK)
    else:
        print(f"region_repair: {name} left at X {x} Y {y}, no free legal site in {region}")
print(f"region_repair: {moved} of {len(strays)} moved")
