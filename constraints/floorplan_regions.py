# Lane regions for the place and route of straiten_top

# Lanes side by side in the middle band, each with its own MULT and EBR sites
LANE_TOP = 18
LANE_BOTTOM = 66
LANE_LEFT = 3
LANE_WIDTH = 20

for lane in range(6):
    left = LANE_LEFT + LANE_WIDTH * lane
    ctx.createRectangularRegion("lane%d" % lane, left, LANE_TOP, left + LANE_WIDTH - 1, LANE_BOTTOM)

counts = {}
for name, cell in ctx.cells:
    if name.startswith("lanes["):
        region = "lane" + name[6:name.index("]")]
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

for region in sorted(counts):
    print("floorplan: %s %d cells" % (region, counts[region]))
