# nextpnr --pre-place script: binds the first flip-flop of tile_rule and one variant in one tile and prints whether
# nextpnr accepts the pair, in the same slice and in the next slice
stages = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        output = cell.ports["Q"].net.name
        stages[int(output.split("[")[1].split("]")[0])] = name

first = "X10/Y26/SLICEA.FF0"
for variant in range(1, 10):
    for place, other in (("slice", "X10/Y26/SLICEA.FF1"), ("tile", "X10/Y26/SLICEB.FF0")):
        ctx.bindBel(first, ctx.cells[stages[0]], STRENGTH_WEAK)
        ctx.bindBel(other, ctx.cells[stages[variant]], STRENGTH_WEAK)
        valid = ctx.isBelLocationValid(first, False) and ctx.isBelLocationValid(other, False)
        print(f"tile rule: stage {variant} {place} {'valid' if valid else 'invalid'}")
        ctx.unbindBel(other)
        ctx.unbindBel(first)
raise RuntimeError("tile rule: probe done")
