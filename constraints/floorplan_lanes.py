# Lane anchors for the place and route of straiten_top

# Each lane takes eight neighbouring multipliers in one DSP row and the four line-store EBRs above them
LANE_COUNT = 6
MULT_ROW = 58
EBR_ROW = 46
MULTS_PER_LANE = 8
EBRS_PER_LANE = 4

# Free sites of each kind in its row, left to right
sites = {"MULT18X18D": [], "DP16KD": []}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in sites:
        continue
    loc = ctx.getBelLocation(bel)
    if loc.y == (MULT_ROW if kind == "MULT18X18D" else EBR_ROW):
        sites[kind].append((loc.x, loc.z, bel))
for kind in sites:
    sites[kind].sort()

# Centre the lanes on the row
mults = sites["MULT18X18D"]
first = (len(mults) - LANE_COUNT * MULTS_PER_LANE) // 2

placed = 0
for lane in range(LANE_COUNT):
    prefix = "lanes[%d]." % lane
    cells = {"MULT18X18D": [], "DP16KD": []}
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type in cells:
            cells[cell.type].append(name)
    assert len(cells["MULT18X18D"]) == MULTS_PER_LANE, (lane, cells["MULT18X18D"])
    assert len(cells["DP16KD"]) == EBRS_PER_LANE, (lane, cells["DP16KD"])

    # Multipliers side by side
    lane_mults = mults[first + MULTS_PER_LANE * lane:first + MULTS_PER_LANE * (lane + 1)]
    for name, site in zip(sorted(cells["MULT18X18D"]), lane_mults):
        ctx.cells[name].setAttr("BEL", str(site[2]))
        placed += 1

    # Line-store EBRs nearest the middle of those multipliers
    centre = (lane_mults[0][0] + lane_mults[-1][0]) / 2
    nearest = sorted(sites["DP16KD"], key=lambda site: abs(site[0] - centre))[:EBRS_PER_LANE]
    for site in nearest:
        sites["DP16KD"].remove(site)
    for name, site in zip(sorted(cells["DP16KD"]), sorted(nearest)):
        ctx.cells[name].setAttr("BEL", str(site[2]))
        placed += 1
    print("floorplan: lane %d at x %d to %d" % (lane, lane_mults[0][0], lane_mults[-1][0]))

print("floorplan: %d cells anchored" % placed)
