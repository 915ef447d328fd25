# Placement regions for nextpnr-ecp5 (--pre-place); tiles are columns 0-126 and rows 0-95
#
# Multiplier rows are 10, 34 and 58, block RAM rows 22, 46, 70 and 82. Each chain
# gets a half of the device between rows 11 and 81, which holds the multiplier
# rows 34 and 58 and the RAM rows 22, 46 and 70. The link training and framers
# stay by their own banks, and the histogram planes take the lower RAM rows of
# their own half.

REGIONS = [
    ("chain_x", 2, 11, 62, 81, ("core.chain_x.",)),
    ("chain_y", 64, 11, 124, 81, ("core.chain_y.",)),
    ("link_left", 2, 2, 40, 93, ("link.u_train_l.", "link.u_framer_x.")),
    ("link_right", 86, 2, 124, 93, ("link.u_train_r.", "link.u_framer_y.")),
    ("histogram_x", 2, 60, 62, 93, ("stats.histogram.plane_x.",)),
    ("histogram_y", 64, 60, 124, 93, ("stats.histogram.plane_y.",)),
]

for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    for name, x0, y0, x1, y1, prefixes in REGIONS:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

print("floorplan: " + ", ".join(f"{name} {number} cells" for name, number in counts.items()))

# A renamed instance would leave its region empty and the floorplan silently off
empty = [name for name, number in counts.items() if number == 0]
if empty:
    raise RuntimeError("floorplan: no cell matches region " + ", ".join(empty))
