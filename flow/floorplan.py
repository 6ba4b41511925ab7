# Channel floorplan of the LFE5U-85F for nextpnr-ecp5 --pre-place; from the shell,
# --report prints the sites and cells of every region.
import argparse
import collections
import os
import re
import subprocess
import sys

CHANNEL = re.compile(r"^u_core\.g_channel\[(\d)\]\.u_channel\.(\w+)")

# The receiver sits by its pins, the output port by its pins and the register
# block on the shared register bus, so those units stay unconstrained.
FREE_UNITS = {"u_rx", "u_port", "u_regs"}
FILTER_UNIT = "u_detect_filter"
ROW_UNITS = {"u_merge", "u_retinex"}

# device rows and the split into halves
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)
MIDDLE_ROW = 47
LEFT_COLUMNS = (0, 64)
RIGHT_COLUMNS = (63, 125)
LEFT_DSP_COLUMNS = (0, 63)
RIGHT_DSP_COLUMNS = (58, 125)
BAND_ROWS = (35, 60)
LAST_ROW = 94

# nets this large are clocks, resets and enables, which say nothing about where
# a cell belongs
FANOUT_LIMIT = 200


class FloorplanError(Exception):
    pass


def side(channel):
    return "left" if channel in (0, 1) else "right"


def quadrant(channel):
    columns = LEFT_COLUMNS if side(channel) == "left" else RIGHT_COLUMNS
    rows = (0, MIDDLE_ROW) if channel in (0, 2) else (MIDDLE_ROW, LAST_ROW)
    return columns[0], rows[0], columns[1], rows[1]


def row_span(row, channel):
    columns = LEFT_DSP_COLUMNS if side(channel) == "left" else RIGHT_DSP_COLUMNS
    return columns[0], row, columns[1], row


def band(channel):
    columns = LEFT_COLUMNS if side(channel) == "left" else RIGHT_COLUMNS
    return columns[0], BAND_ROWS[0], columns[1], BAND_ROWS[1]


# Regions
# Each channel keeps the quadrant on its sensor's side, and each filter a DSP
# half row with its rings and kernel table in the EBR row next to it. A right
# half row holds 24 multipliers and a filter needs 25, so both halves include
# the centre DSP block (columns 58 to 63). The merge and Retinex multipliers of
# all channels share row 34, and the lower channels' merge and Retinex logic
# sits in a band around it that also reaches EBR row 46.
REGIONS = {}
for channel in range(4):
    REGIONS["channel%d" % channel] = quadrant(channel)
    REGIONS["filter%d" % channel] = row_span(10 if channel in (0, 2) else 58, channel)
    REGIONS["filter_ram%d" % channel] = row_span(22 if channel in (0, 2) else 70, channel)
    if channel in (1, 3):
        REGIONS["band%d" % channel] = band(channel)
for name in ("left", "right"):
    REGIONS["products_%s" % name] = row_span(34, 0 if name == "left" else 2)


def region_of(channel, unit, cell_type):
    if cell_type == "MULT18X18D":
        if unit == FILTER_UNIT:
            return "filter%d" % channel
        if unit in ROW_UNITS:
            return "products_%s" % side(channel)
        raise FloorplanError("multiplier in channel %d unit %s has no DSP row" % (channel, unit))
    if cell_type == "DP16KD" and unit == FILTER_UNIT:
        return "filter_ram%d" % channel
    if unit in ROW_UNITS and channel in (1, 3):
        return "band%d" % channel
    return "channel%d" % channel


# The motion check may grow the merge unit (alignment rings and merge) by a
# tenth of the unit at release 1.0, rounded down, as flow/merge_growth.py
# measures it out of context: 1,257 LUT4 with carry cells, 1,360 flip-flops,
# 15 EBRs and 3 multipliers. The report adds that whole budget to every merge
# unit, all of it in the merge's region.
MERGE_UNITS = ("u_rings", "u_merge")
MERGE_GROWTH = {"TRELLIS_COMB": 125, "TRELLIS_FF": 136, "DP16KD": 1, "MULT18X18D": 0}
SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def report_from_shell():
    parser = argparse.ArgumentParser(description="Sites and cells of every floorplan region.")
    parser.add_argument("--report", action="store_true", required=True)
    parser.add_argument("--json", default="build/synth/spume.json", help="synthesized netlist")
    parser.add_argument("--lpf", default="constraints/spume.lpf")
    args = parser.parse_args()
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", args.json,
               "--lpf", args.lpf, "--run", os.path.abspath(__file__), "-q"]
    return subprocess.run(command, env=dict(os.environ, FLOORPLAN_REPORT="1")).returncode


if "ctx" not in globals():
    sys.exit(report_from_shell())

# With --run nextpnr loads the netlist and leaves the packing to the script.
REPORT = os.environ.get("FLOORPLAN_REPORT") == "1"
if REPORT:
    ctx.pack()

# device check
bel_rows = collections.defaultdict(set)
bels_by_tile_type = collections.Counter()
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    bel_rows[bel_type].add(location.y)
    bels_by_tile_type[(location.x, location.y, bel_type)] += 1
for bel_type, rows in (("MULT18X18D", DSP_ROWS), ("DP16KD", EBR_ROWS)):
    if tuple(sorted(bel_rows[bel_type])) != rows:
        raise FloorplanError("device has %s rows %s, the floorplan expects %s"
                             % (bel_type, sorted(bel_rows[bel_type]), rows))

# cells and their channel
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second

owner = {}
for name, cell in cells.items():
    match = CHANNEL.match(name)
    if match:
        owner[name] = (int(match.group(1)), match.group(2))


def neighbours(cell):
    for port in cell.ports:
        net = port.second.net
        if net is None or len(net.users) > FANOUT_LIMIT:
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in net.users:
            yield user.cell.name


def tiles(region):
    x0, y0, x1, y1 = REGIONS[region]
    return {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}


def capacity(area, cell_type):
    return sum(number for (x, y, bel_type), number in bels_by_tile_type.items()
               if bel_type == cell_type and (x, y) in area)


# A cell that yosys shared between channels stays free. A cell the packer
# made (carry ends, for example) follows its neighbours when they agree.
placement = {}
units = {}
shared = 0
for name, cell in cells.items():
    found = {owner[other] for other in neighbours(cell) if other in owner and other != name}
    if name in owner:
        channel, unit = owner[name]
        if any(other[0] != channel for other in found):
            shared += 1
            continue
    elif len(found) == 1:
        channel, unit = next(iter(found))
    else:
        continue
    if unit in FREE_UNITS:
        continue
    placement[name] = region_of(channel, unit, cell.type)
    units[name] = (channel, unit)

# Capacity check
# Tiles that lie in the same set of regions form one pool of sites. Every
# constrained cell must find a site in a pool of its region, and every free cell
# a site anywhere, which is a transport problem that one max-flow per cell type
# decides exactly. The legaliser's packing rules come on top of this.
areas = {region: tiles(region) for region in REGIONS}
pools = collections.defaultdict(set)
for (x, y, bel_type) in bels_by_tile_type:
    pools[frozenset(region for region, area in areas.items() if (x, y) in area)].add((x, y))


FREE = "free cells"
pool_sites = {(key, cell_type): capacity(area, cell_type) for key, area in pools.items() for cell_type in SITE_TYPES}


def max_flow(capacities, source, sink):
    flow = 0
    residual = collections.defaultdict(dict)
    for (start, end), amount in capacities.items():
        residual[start][end] = residual[start].get(end, 0) + amount
        residual[end].setdefault(start, 0)
    while True:
        parent = {source: None}
        queue = collections.deque([source])
        while queue and sink not in parent:
            node = queue.popleft()
            for following, amount in residual[node].items():
                if amount > 0 and following not in parent:
                    parent[following] = node
                    queue.append(following)
        if sink not in parent:
            return flow, residual
        path = []
        node = sink
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        step = min(residual[start][end] for start, end in path)
        for start, end in path:
            residual[start][end] -= step
            residual[end][start] += step
        flow += step


def placeable(needs, cell_type):
    """Cells of needs ({region, or FREE for the free cells: count}) that fit at once, by region."""
    capacities = {}
    for region, count in needs.items():
        capacities[("source", region)] = count
        for key in pools:
            if region == FREE or region in key:
                capacities[(region, key)] = count
    for key in pools:
        capacities[(key, "sink")] = pool_sites[(key, cell_type)]
    _, residual = max_flow(capacities, "source", "sink")
    return {region: count - residual["source"][region] for region, count in needs.items()}


placed = {name: region for name, region in placement.items() if cells[name].type in SITE_TYPES}
demand = collections.Counter((region, cells[name].type) for name, region in placed.items())
free = collections.Counter(cell.type for name, cell in cells.items()
                           if name not in placement and cell.type in SITE_TYPES)


def needs_of(cell_type, extra=None):
    needs = {region: count for (region, kind), count in demand.items() if kind == cell_type}
    for region, count in (extra or {}).items():
        needs[region] = needs.get(region, 0) + count
    needs[FREE] = free[cell_type]
    return needs


def check_fit(growth=None):
    for cell_type in SITE_TYPES:
        needs = needs_of(cell_type, (growth or {}).get(cell_type))
        fitted = placeable(needs, cell_type)
        short = sorted(str(region) for region in needs if fitted[region] < needs[region])
        if short:
            raise FloorplanError("%s%d of %d %s cells fit, short in %s"
                                 % ("with the merge growth, " if growth else "", sum(fitted.values()),
                                    sum(needs.values()), cell_type, ", ".join(short)))


for (region, cell_type), count in sorted(demand.items()):
    held = capacity(areas[region], cell_type)
    if count > held:
        raise FloorplanError("region %s needs %d %s and holds %d" % (region, count, cell_type, held))
check_fit()
for channel in range(4):
    if demand[("filter%d" % channel, "MULT18X18D")] != 25:
        raise FloorplanError("channel %d has %d filter multipliers, not 25"
                             % (channel, demand[("filter%d" % channel, "MULT18X18D")]))

# regions and constraints
if not REPORT:
    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
    for name, region in placement.items():
        ctx.constrainCellToRegion(name, region)

    print("floorplan: %d cells constrained, %d shared between channels left free" % (len(placement), shared))
    for (region, cell_type), count in sorted(demand.items()):
        print("floorplan: %-16s %-14s %6d" % (region, cell_type, count))


def spare(region, cell_type, extra=None):
    needs = needs_of(cell_type, extra)
    wanted = dict(needs)
    wanted[region] = needs.get(region, 0) + device_sites[cell_type]
    return placeable(wanted, cell_type)[region] - needs.get(region, 0)


def table(header, rows):
    rows = [["{:,}".format(item) if isinstance(item, int) else item for item in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def listed(region):
    kinds = ("channel", "filter", "filter_ram", "products_", "band")
    return kinds.index(region.rstrip("0123456789").replace("left", "").replace("right", "")), region


if REPORT:
    device_sites = {cell_type: sum(pool_sites[(key, cell_type)] for key in pools) for cell_type in SITE_TYPES}
    print("Generated by flow/floorplan.py --report from the nextpnr-ecp5 device database and the netlist.")
    print("{:,} logic, EBR and multiplier cells constrained, {:,} left free.\n".format(len(placed), sum(free.values())))

    rows = []
    for region in sorted(REGIONS, key=listed):
        x0, y0, x1, y1 = REGIONS[region]
        area = areas[region]
        rows.append([region, "%d to %d" % (x0, x1), "%d to %d" % (y0, y1) if y0 != y1 else str(y0),
                     capacity(area, "TRELLIS_COMB") // 2,
                     demand[(region, "TRELLIS_COMB")], demand[(region, "TRELLIS_FF")],
                     capacity(area, "DP16KD"), demand[(region, "DP16KD")],
                     capacity(area, "MULT18X18D"), demand[(region, "MULT18X18D")]])
    print(table(["Region", "Columns", "Rows", "Slices", "LUT4", "FF", "EBR sites", "EBR", "DSP sites",
                 "MULT18"], rows))

    # merge growth of the next image, all four channels at once
    merge_cells = collections.Counter((units[name][0], cells[name].type) for name in placed
                                      if units[name][1] in MERGE_UNITS)
    growth = collections.defaultdict(collections.Counter)
    growth_rows = []
    for channel in range(4):
        row = ["channel %d" % channel]
        for cell_type in SITE_TYPES:
            built = merge_cells[(channel, cell_type)]
            extra = MERGE_GROWTH[cell_type]
            growth[cell_type][region_of(channel, "u_merge", cell_type)] += extra
            row.append("{:,} + {:,}".format(built, extra))
        growth_rows.append(row)
    print()
    print(table(["Merge unit", "LUT4", "FF", "EBR", "MULT18"], growth_rows))

    labels = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "EBR", "MULT18X18D": "MULT18"}
    spare_rows = []
    for region in sorted({region for cell_type in SITE_TYPES for region in growth[cell_type]}, key=listed):
        for cell_type in SITE_TYPES:
            if growth[cell_type][region] == 0:
                continue
            spare_rows.append([region, labels[cell_type], demand[(region, cell_type)], spare(region, cell_type),
                               growth[cell_type][region], spare(region, cell_type, growth[cell_type])])
    print()
    print(table(["Region", "Type", "Cells", "Spare", "Growth", "Spare after"], spare_rows))

    check_fit(growth)
    print("\nThe grown merge units of all four channels fit together.")
