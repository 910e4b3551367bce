# nextpnr-ecp5 --pre-place script: placement regions by hierarchical cell name

# name prefix, region corners (x0, y0, x1, y1) in tile coordinates
REGIONS = {
    # the SDRAM pins lie on the left edge from row 26 to row 89, beside PLL B's corner
    "sdram_side": ((1, 22, 18, 92), ["core.sdram.", "core.dma.sdram_side."]),
}

# logic cells only: block RAMs sit in their own rows and keep their placer freedom
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

for region, (corners, prefixes) in REGIONS.items():
    ctx.createRectangularRegion(region, *corners)
    count = 0
    for name, cell in ctx.cells:
        if cell.type in LOGIC_TYPES and any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, region)
            count += 1
    print("floorplan: %d cells in region %s %s" % (count, region, corners))
    if count == 0:
        raise SystemExit("floorplan: no cell matches region " + region)
