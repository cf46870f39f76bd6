# alder_rnic floorplan
# nextpnr-ecp5 --pre-place script. Columns and rows are tile coordinates of
# the LFE5U-85F, both ends included. Logic rows are 2 to 93, EBR rows 22, 46,
# 70 and 82.

# Regions by top-level instance
REGIONS = [
    # name      instances                                           x0  y0   x1  y1
    ("receive", ["receive[0]", "receive[1]", "receive[2]", "receive[3]"], 2, 44, 34, 93),
    ("core", ["pool", "writer"], 40, 16, 85, 68),
    ("host", ["host"], 86, 20, 124, 93),
]

# Cell types that the regions hold. I/O logic, PLLs and clock buffers stay
# where their pins put them.
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

# Largest share of a region's sites that its cells may take. EBRs can fill
# more, because their sites take no routing from the logic around them.
MAX_FILL = {"TRELLIS_COMB": 0.75, "TRELLIS_FF": 0.75, "TRELLIS_RAMW": 0.75, "DP16KD": 0.9}


def constrain(ctx):
    owners = {}
    for name, instances, x0, y0, x1, y1 in REGIONS:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        for instance in instances:
            owners[instance] = name

    # Count the sites of each region
    sites = {name: {} for name, *_ in REGIONS}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in PLACED_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        for name, _, x0, y0, x1, y1 in REGIONS:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[name][kind] = sites[name].get(kind, 0) + 1

    # Constrain every cell of an instance to its region
    used = {name: {} for name, *_ in REGIONS}
    matched = {instance: 0 for instance in owners}
    for cell_name, cell in ctx.cells:
        if cell.type not in PLACED_TYPES:
            continue
        instance = cell_name.lstrip("\\").split(".")[0]
        region = owners.get(instance)
        if region is None:
            continue
        ctx.constrainCellToRegion(cell_name, region)
        matched[instance] += 1
        used[region][cell.type] = used[region].get(cell.type, 0) + 1

    # Fail on an instance without cells or a region that is too full
    problems = [f"instance {instance} has no cells" for instance, count in matched.items() if count == 0]
    for name, *_ in REGIONS:
        for kind, count in sorted(used[name].items()):
            available = sites[name].get(kind, 0)
            print(f"floorplan: region {name}: {count} {kind} cells on {available} sites")
            if count > MAX_FILL[kind] * available:
                problems.append(f"region {name} is too small for its {count} {kind} cells")
    if problems:
        raise RuntimeError("floorplan: " + "; ".join(problems))
    print(f"floorplan: {sum(matched.values())} cells constrained to {len(REGIONS)} regions")


if "ctx" in globals():
    constrain(ctx)
