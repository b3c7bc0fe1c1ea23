# nextpnr --pre-place for the lane alone: its EBRs on the sites nearest the
# middle of the die, in name order along each row. Left to it, the static
# placer does not legalise the lane's 33 EBRs (runs/2026-12-23-ooc-dp-retime.md).
CENTRE = (63, 47)

sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        distance = (location.x - CENTRE[0]) ** 2 + (location.y - CENTRE[1]) ** 2
        sites.append((distance, location.y, location.x, bel))

cells = []
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        cells.append(name)
cells.sort()
chosen = sorted(sorted(sites)[:len(cells)], key=lambda site: (site[1], site[2]))
for name, (_, _, _, bel) in zip(cells, chosen):
    ctx.cells[name].setAttr("BEL", str(bel))
print(f"ooc_lane_anchor: {len(cells)} EBRs placed")
