# nextpnr --pre-place script: a region per lane, per selector and per I/O unit
import json
import os

# Lane 2c + s takes carrier c and subbands 7s to 7s + 6. Each lane gets a
# strip as tall as the I/O regions allow, so that its multipliers and EBRs
# spread over the DSP rows (y = 10, 34, 58) and EBR rows (22, 46, 70, 82).
# Lanes s and s + 2 share selector s and sit side by side in half s. The
# Ethernet port takes the top band by the RGMII pins (x = 51 to 65, y = 0),
# each link its side by its bank (pins at y = 14 to 41) and slot timing the
# left edge by the timing endpoint's pins (y = 47 and 50). A region is a list
# of rectangles (x0, y0, x1, y1), inclusive. The lanes keep every EBR and
# multiplier of their full strips, also those inside an I/O region: the I/O
# units use few EBRs and no multiplier, and a lane that lost a DSP row would
# not fit its 22 multipliers.
REGIONS = {
    "ethernet": [(33, 2, 93, 23)],
    "link0": [(2, 8, 22, 47)],
    "link1": [(104, 8, 123, 47)],
    "timing": [(2, 48, 20, 62)],
    "lane0": [(2, 2, 32, 7), (23, 8, 32, 47), (21, 48, 32, 62), (2, 63, 32, 92)],
    "lane2": [(33, 24, 62, 92)],
    "lane1": [(63, 24, 93, 92)],
    "lane3": [(94, 2, 123, 7), (94, 8, 103, 47), (94, 48, 123, 92)],
}
STRIPS = {
    "lane0": (2, 2, 32, 92),
    "lane2": (33, 2, 62, 92),
    "lane1": (63, 2, 93, 92),
    "lane3": (94, 2, 123, 92),
}
HARD_TYPES = ("DP16KD", "MULT18X18D", "ALU54B")
REGIONS["selector0"] = REGIONS["lane0"] + REGIONS["lane2"]
REGIONS["selector1"] = REGIONS["lane1"] + REGIONS["lane3"]
STRIPS["selector0"] = (2, 2, 62, 92)
STRIPS["selector1"] = (63, 2, 123, 92)

# Instance path prefixes, as synthesis keeps them (flow/synth.ys), and the
# module each one is counted against in build/synth/units.json.
UNITS = [
    ("gen_lanes.lanes.lanes[0].lane_unit.", "lane0"),
    ("gen_lanes.lanes.lanes[1].lane_unit.", "lane1"),
    ("gen_lanes.lanes.lanes[2].lane_unit.", "lane2"),
    ("gen_lanes.lanes.lanes[3].lane_unit.", "lane3"),
    ("gen_lanes.lanes.selectors[0].selector_unit.", "selector0"),
    ("gen_lanes.lanes.selectors[1].selector_unit.", "selector1"),
    ("ethernet.", "ethernet"),
    ("gen_link[0].framer.", "link0"),
    ("gen_link[0].phy.", "link0"),
    ("gen_link[1].framer.", "link1"),
    ("gen_link[1].phy.", "link1"),
    ("timing.", "timing"),
    ("monitor.", "timing"),
]

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")

# FLOORPLAN_OPTIONS change the plan: "no-io" gives the lanes their full
# strips and the I/O units no region (their hard blocks still go to the
# sites nearest their pins), "overlap" gives the lanes their full strips
# over the I/O regions, "selectors-low" holds each selector in the bottom
# of its half, "hard-low" fills the lanes' hard-block sites from the bottom
# row up, "no-anchors" leaves the EBRs and multipliers to the placer,
# "check-only" stops after the checks, "plant-small-ethernet" shrinks
# the Ethernet region and "plant-held-block" holds the board units' EBR to the
# band, the check's bad inputs (flow/check_floorplan.py).
# flow/pnr.sh runs with "io-band=19 selectors-low hard-low lanes-top".
OPTIONS = os.environ.get("FLOORPLAN_OPTIONS", "").split()
IO_UNITS = ("ethernet", "link0", "link1", "timing")
if "plant-small-ethernet" in OPTIONS:
    REGIONS["ethernet"] = [(51, 2, 58, 9)]
IO_AREAS = {name: REGIONS[name] for name in IO_UNITS}
if "no-io" in OPTIONS or "overlap" in OPTIONS:
    if "no-io" in OPTIONS:
        for name in IO_UNITS:
            del REGIONS[name]
    for lane in ("lane0", "lane1", "lane2", "lane3"):
        REGIONS[lane] = [STRIPS[lane]]
    REGIONS["selector0"] = REGIONS["lane0"] + REGIONS["lane2"]
    REGIONS["selector1"] = REGIONS["lane1"] + REGIONS["lane3"]
# "io-band" holds the Ethernet port, the framers, the sequencer, the
# reference monitor and the top-level board and link units in one band
# across the top of the die (y = 2 to IO_BAND_BOTTOM), and the lanes below
# it. The band holds no EBR or multiplier site, so the band's EBRs are
# fixed by their pins just below it and are not held to the band: a block
# held to a region without a site of its kind stalls the static placer's
# legaliser, or its refinement, for good. The link PHYs' gearing and slot timing sit
# by their pins lower on the sides and stay free. The band's glue units are
# flattened into mimo_top, so they are found by name and counted, not
# checked against a synthesized module.
IO_BAND_BOTTOM = 19
band_options = [option for option in OPTIONS if option.startswith("io-band=")]
if band_options:
    IO_BAND_BOTTOM = int(band_options[-1].split("=")[1])
    OPTIONS.append("io-band")
IO_BAND_UNITS = ("ethernet.", "gen_link[0].framer.", "gen_link[1].framer.", "sequencer.", "monitor.")
IO_BAND_GLUE = ("board_units.", "link_health.", "gen_link[0].status.", "gen_link[1].status.",
                "gen_link[0].command_cross.", "gen_link[1].command_cross.", "tick_cross.", "event_cross.")
IO_BAND_FREE = ("gen_link[0].phy.", "gen_link[1].phy.", "timing.")
# The flash updater has its pins and its page EBR at the bottom edge and
# only the registered peripheral bus to the band, so it stays free. Held to
# the band it sat on link 0's framer, where router2 stalled.
IO_BAND_GLUE_FREE = ("board_units.flash.",)
if "io-band" in OPTIONS:
    REGIONS["io"] = [(2, 2, 123, IO_BAND_BOTTOM)]
    for lane in ("lane0", "lane1", "lane2", "lane3"):
        x0, y0, x1, y1 = STRIPS[lane]
        REGIONS[lane] = [(x0, IO_BAND_BOTTOM + 1, x1, y1)]
        STRIPS[lane] = REGIONS[lane][0]
    REGIONS["selector0"] = REGIONS["lane0"] + REGIONS["lane2"]
    REGIONS["selector1"] = REGIONS["lane1"] + REGIONS["lane3"]
if "selectors-low" in OPTIONS:
    REGIONS["selector0"] = [(2, 56, 62, 92)]
    REGIONS["selector1"] = [(63, 56, 123, 92)]
    STRIPS["selector0"] = (33, 56, 62, 92)
    STRIPS["selector1"] = (63, 56, 93, 92)

# EBRs and multipliers are fixed in their regions, units with I/O first
ANCHOR_ORDER = ["ethernet", "link0", "link1", "timing", "lane0", "lane2", "lane1", "lane3",
                "selector0", "selector1"]
if "hard-low" in OPTIONS:
    ANCHOR_ORDER = ["ethernet", "link0", "link1", "timing", "selector0", "selector1",
                    "lane0", "lane2", "lane1", "lane3"]

# A unit's flip-flops found by name may differ from its synthesized count by
# 2 % or 16, whichever is more, before the floorplan refuses to run. Packing
# moves a few input flip-flops into the I/O cells.
COUNT_MARGIN = 0.02
COUNT_SLACK = 16

UNIT_STATS = os.environ.get("FLOORPLAN_UNITS", "build/synth/units.json")


def mode(cell):
    for key, value in cell.params:
        if key == "MODE":
            return value.as_string() if hasattr(value, "as_string") else str(value)
    return ""


# Carry chains and LUT RAM stay free. The static placer's strict legaliser
# cannot rip up a cluster, and a chain that finds no legal spot inside its
# region keeps it searching for ever; the annealer still pulls them next to
# their unit.
def is_cluster(cell):
    return cell.type == "TRELLIS_RAMW" or mode(cell) in ("CCU2", "DPRAM", "RAMW_BLOCK")


def inside(x, y, rectangles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


tile_bels = {}
hard_bels = []
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    tile_bels.setdefault((location.x, location.y), []).append(bel)
    if ctx.getBelType(bel) in HARD_TYPES:
        hard_bels.append((location.x, location.y, bel))

region_hard_bels = {}
for name, rectangles in REGIONS.items():
    region_hard_bels[name] = {str(bel) for x, y, bel in hard_bels if inside(x, y, rectangles)}
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for x0, y0, x1, y1 in rectangles[1:]:
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                for bel in tile_bels.get((x, y), []):
                    ctx.addBelToRegion(name, bel)
    if name in STRIPS:
        x0, y0, x1, y1 = STRIPS[name]
        for x, y, bel in hard_bels:
            if x0 <= x <= x1 and y0 <= y <= y1:
                ctx.addBelToRegion(name, bel)
                region_hard_bels[name].add(str(bel))

demand = {name: {} for name in REGIONS}
loose = {name: {} for name in REGIONS}
placed = {prefix: 0 for prefix, _ in UNITS}
flip_flops = {prefix: 0 for prefix, _ in UNITS}
free = 0
held = {}
free_cells = {}
for cell_name, cell in ctx.cells:
    for prefix, region in UNITS:
        if cell_name.startswith(prefix):
            if cell.type == "TRELLIS_FF":
                flip_flops[prefix] += 1
            if "io-band" in OPTIONS:
                region = "io" if prefix in IO_BAND_UNITS else None if prefix in IO_BAND_FREE else region
                if region == "io" and cell.type in HARD_TYPES:
                    region = None
            if cell.type not in PLACED_TYPES or region not in REGIONS:
                break
            if is_cluster(cell):
                free += 1
                loose[region][cell.type] = loose[region].get(cell.type, 0) + 1
                free_cells[cell_name] = region
                break
            ctx.constrainCellToRegion(cell_name, region)
            held[cell_name] = region
            placed[prefix] += 1
            demand[region][cell.type] = demand[region].get(cell.type, 0) + 1
            break

# Every unit's flip-flops must all be found under its prefix
with open(UNIT_STATS) as stats_file:
    modules = json.load(stats_file)["modules"]
problems = []
counts = []
glue = {prefix: 0 for prefix in IO_BAND_GLUE}
if "io-band" in OPTIONS:
    hard_ok = "plant-held-block" in OPTIONS
    for cell_name, cell in ctx.cells:
        if cell.type in PLACED_TYPES and (hard_ok or cell.type not in HARD_TYPES) and not is_cluster(cell) \
                and (hard_ok or not cell_name.startswith(IO_BAND_GLUE_FREE)):
            for prefix in IO_BAND_GLUE:
                if cell_name.startswith(prefix):
                    ctx.constrainCellToRegion(cell_name, "io")
                    held[cell_name] = "io"
                    glue[prefix] += 1
                    demand["io"][cell.type] = demand["io"].get(cell.type, 0) + 1
                    break
    print("floorplan: band glue constrained by name " + ", ".join(f"{p.rstrip('.')} {n}" for p, n in glue.items()))
    problems += [f"{prefix}: no cell found by name for the band" for prefix, count in glue.items() if count == 0]
for prefix, region in UNITS:
    instance = "mimo_top." + prefix.rstrip(".")
    matches = [name for name in modules if name.endswith("$" + instance)]
    if len(matches) != 1:
        problems.append(f"{prefix}: {len(matches)} synthesized modules for {instance}")
        continue
    expected = modules[matches[0]]["num_cells_by_type"].get("TRELLIS_FF", 0)
    counts.append(f"{prefix.rstrip('.')} {flip_flops[prefix]}/{expected}")
    if expected == 0 or abs(flip_flops[prefix] - expected) > max(COUNT_MARGIN * expected, COUNT_SLACK):
        problems.append(f"{prefix}: {flip_flops[prefix]} flip-flops placed by name, {expected} synthesized")
if free == 0:
    problems.append("no carry or LUT RAM cell found in the units, the MODE test has gone stale")
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
print("floorplan: cells constrained " + ", ".join(f"{prefix.rstrip('.')} {placed[prefix]}" for prefix, _ in UNITS)
      + f"; carry and LUT RAM cells free {free}")
print("floorplan: flip-flops by name / synthesized " + ", ".join(counts))
# Demand against capacity per region. A shared selector's half holds its
# two lanes as well, and the carry and LUT RAM cells that stay free are
# counted where their unit is, since the placer pulls them there.
tile_counts = {}
for (x, y), bels in tile_bels.items():
    counts = tile_counts.setdefault((x, y), {})
    for bel in bels:
        kind = ctx.getBelType(bel)
        counts[kind] = counts.get(kind, 0) + 1


def region_capacity(rectangles, kind):
    return sum(counts.get(kind, 0) for (x, y), counts in tile_counts.items() if inside(x, y, rectangles))


HALVES = {"half0": ("selector0", "lane0", "lane2"), "half1": ("selector1", "lane1", "lane3")}
for name, parts in list((name, (name,)) for name in REGIONS) + list(HALVES.items()):
    if any(part not in REGIONS for part in parts):
        continue
    rectangles = [rectangle for part in parts for rectangle in REGIONS[part]]
    row = []
    for kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        capacity = region_capacity(rectangles, kind)
        fixed = sum(demand[part].get(kind, 0) for part in parts)
        total = fixed + sum(loose[part].get(kind, 0) for part in parts)
        row.append(f"{kind[8:]} {fixed} constrained, {total} with carries and LUT RAM, {capacity} places "
                   f"({100 * total / max(capacity, 1):.0f} %)")
        if fixed > capacity:
            problems.append(f"{name}: {fixed} {kind} cells constrained to {capacity} places")
    print(f"floorplan: {name} " + "; ".join(row))
# a block held to a region without a site of its kind stalls the legaliser
bel_types = {}
for x, y, bel in hard_bels:
    bel_types[str(bel)] = ctx.getBelType(bel)
for cell_name, region in held.items():
    kind = ctx.cells[cell_name].type
    if kind in HARD_TYPES and not any(bel_types[bel] == kind for bel in region_hard_bels[region]):
        problems.append(f"{cell_name}: {kind} held to {region}, which has no {kind} site")
        break
if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
if "check-only" in OPTIONS:
    raise RuntimeError("floorplan: count check passed, check-only run stops before placement")


# The static placer's global placement does not see regions. Only its
# legaliser does, and with the I/O regions it then had to carry whole units
# across the die, which ran for over half an hour. Fixing each unit's EBRs
# and multipliers inside its region before placement draws the unit's logic
# there from the start. They are spread evenly over the region's sites in
# name order, so the blocks of one memory sit together, and the I/O units
# take theirs first because their regions are small.
def region_sites(name, kind, taken):
    rectangles = REGIONS.get(name, IO_AREAS.get(name)) + ([STRIPS[name]] if name in STRIPS else [])
    if "selectors-low" in OPTIONS and name.startswith("selector"):
        rectangles = [STRIPS[name]]
    sites = []
    for x, y, bel in hard_bels:
        if ctx.getBelType(bel) != kind or str(bel) in taken:
            continue
        if inside(x, y, rectangles):
            if name in PIN_SIDES:
                pin_x, pin_y = PIN_SIDES[name]
                sites.append((abs(x - pin_x) + abs(y - pin_y), x, bel))
            elif "lanes-top" in OPTIONS and name.startswith("lane"):
                sites.append((y, x if (y // 12) % 2 == 0 else -x, bel))
            elif "hard-low" in OPTIONS:
                sites.append((-y, x if (y // 12) % 2 == 0 else -x, bel))
            else:
                sites.append((y, x if (y // 12) % 2 == 0 else -x, bel))
    return [bel for _, _, bel in sorted(sites)]


# The I/O units take the hard blocks nearest their pins and leave the
# rest of the overlapped strips to the lanes
PIN_SIDES = {"ethernet": (58, 0), "link0": (0, 28), "link1": (126, 28), "timing": (0, 48)}

hard_cells = []
for cell_name, cell in ctx.cells:
    if cell.type in ("DP16KD", "MULT18X18D"):
        hard_cells.append((cell_name, cell.type))

# "lanes-top" fills each lane's hard blocks from the top of its strip down
# in the order of its data flow: the candidate store next to the band,
# where the Ethernet port writes it on rx_clk, then the rebuild, the
# channel store, the correlation engine, the matrix store by the selectors
# and the solver. In name order from the bottom up the candidate stores
# sat in the bottom row, and rx_clk missed on the wire from the band.
LANE_FLOW = ("candidates.", "rebuild.", "channels.", "correlation.", "matrices.", "solver.")


def block_rank(name, cell_name):
    if "lanes-top" not in OPTIONS or not name.startswith("lane"):
        return 0
    inner = cell_name.split("lane_unit.", 1)[-1]
    return next((rank for rank, unit in enumerate(LANE_FLOW) if inner.startswith(unit)), len(LANE_FLOW))


taken = set()
fixed_blocks = set()
anchored = 0
for name in ANCHOR_ORDER if "no-anchors" not in OPTIONS else []:
    if name not in REGIONS and name not in IO_AREAS:
        continue
    prefixes = [prefix for prefix, region in UNITS if region == name]
    for kind in ("DP16KD", "MULT18X18D"):
        cells = sorted((cell_name for cell_name, cell_type in hard_cells
                        if cell_type == kind and any(cell_name.startswith(prefix) for prefix in prefixes)),
                       key=lambda cell_name: (block_rank(name, cell_name), cell_name))
        if not cells:
            continue
        sites = region_sites(name, kind, taken)
        if len(sites) < len(cells):
            raise RuntimeError(f"floorplan: {name} has {len(sites)} free {kind} sites for {len(cells)} cells")
        contiguous = name in PIN_SIDES or (("hard-low" in OPTIONS or "lanes-top" in OPTIONS)
                                           and name.startswith("lane"))
        step = 1 if contiguous else len(sites) / len(cells)
        for index, cell_name in enumerate(cells):
            bel = sites[int(index * step)]
            taken.add(str(bel))
            # a block fixed outside its cell's region stalls the legaliser
            if cell_name in held and str(bel) not in region_hard_bels[held[cell_name]]:
                raise RuntimeError(f"floorplan: {cell_name} fixed at {bel}, outside its region {held[cell_name]}")
            ctx.cells[cell_name].setAttr("BEL", str(bel))
            fixed_blocks.add(str(cell_name))
            anchored += 1
# a held block left to the legaliser stalls it when its region has no site
hard_names = {cell_name for cell_name, _ in hard_cells}
loose_blocks = [name for name in held if name in hard_names and str(name) not in fixed_blocks]
if loose_blocks:
    raise RuntimeError(f"floorplan: {len(loose_blocks)} blocks held to a region but not fixed, "
                       f"first {loose_blocks[0]}")
print(f"floorplan: {anchored} EBR and multiplier cells fixed in their regions")
