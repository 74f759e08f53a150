# ============================================================================
# seal_fill.py
# Seal ring and density fill for the final GDS
# ============================================================================

import time

import pya

started = time.time()


def log(message):
    print(f"[seal_fill {time.time() - started:6.1f} s] {message}", flush=True)


# ============================================================================
# Layout
# ============================================================================

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
log(f"read {top.name}, die {die.to_dtype(dbu)}")


def um(value):
    return int(round(value / dbu))


def box(left, bottom, right, top_edge):
    return pya.Box(um(left), um(bottom), um(right), um(top_edge))


# ============================================================================
# Seal ring
# ============================================================================

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("the SG13_dev PCell library is not loaded: run klayout -n sg13g2 with KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(str(defaults["edgeBox"].default).rstrip("u"))

# The PCell draws w along y and l along x. The kit's sealring.py passes the
# die width as w, which turns the ring of a non-square die by 90 degrees.
die_width = die.width() * dbu
die_height = die.height() * dbu
seal_index = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{die_height - 2 * edge_box}u",
    "l": f"{die_width - 2 * edge_box}u",
})
seal = layout.cell(seal_index)
top.insert(pya.CellInstArray(seal_index, pya.Trans(die.left, die.bottom)))
if seal.bbox().moved(die.left, die.bottom) != die:
    raise RuntimeError(f"seal ring {seal.dbbox()} does not match the die {die.to_dtype(dbu)}")
log(f"seal ring {die_width:.1f} x {die_height:.1f} um")

# Fill stays 2 um inside the seal ring's inner edge
edge_seal = pya.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged()
inside_seal = edge_seal.holes().moved(die.left, die.bottom).sized(-um(2.0))

# ============================================================================
# Keep-outs
# ============================================================================

front_end_numbers = (1, 5, 6, 7, 14, 26, 28, 31, 44, 46)
metal_numbers = (8, 10, 30, 50, 67)
pad_ring_names = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")


def layers_of(number):
    return [layer for layer in layout.layer_indexes()
            if layout.get_info(layer).layer == number and layout.get_info(layer).datatype != 25]


def draws_on(master, numbers):
    return any(not master.bbox(layer).empty() for number in numbers for layer in layers_of(number))


# Outlines of the placed cells by the layers that they draw on. Via cells
# count as wiring and are read shape by shape.
outlines = {number: pya.Region() for number in ("front_end", *metal_numbers)}
pad_ring = pya.Region()
bond_pads = pya.Region()
masters = {}

for instance in top.each_inst():
    master = instance.cell
    if instance.cell_index == seal_index or master.name.startswith("VIA_"):
        continue
    index = master.cell_index()
    if index not in masters:
        masters[index] = [key for key in outlines
                          if draws_on(master, front_end_numbers if key == "front_end" else (key,))]
    for key in masters[index]:
        outlines[key].insert(instance.bbox())
    if master.name.startswith("bondpad_"):
        bond_pads.insert(instance.bbox())
    elif master.name.startswith(pad_ring_names):
        pad_ring.insert(instance.bbox())

for region in outlines.values():
    region.merge()
log(f"{len(masters)} cell masters, {pad_ring.count()} pad ring cells, {bond_pads.count()} bond pads")

# No fill at all in the pad ring, whose pads open the passivation. Elsewhere
# fill keeps off each cell that draws on its layer, so Metal5 fill runs over
# the SRAMs, which end at Metal4.
# Fill keeps 3 um off the bond pads and 1 um off the I/O cells: with 3 um
# off both, Metal2 stood at 34.92% of the die in run 017, under its 35%
# minimum.
fill_area = inside_seal - bond_pads.merged().sized(um(3.0)) - pad_ring.merged().sized(um(1.0))

# ============================================================================
# Fill cells
# ============================================================================

# Every pattern is drawn inside its footprint (the pitch), so that fill
# cells in neighbouring footprints keep the fill-to-fill spacing.
def fill_cell(name, pitch, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), (left, bottom, right, top_edge) in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(box(left, bottom, right, top_edge))
    return cell.cell_index(), box(0, 0, pitch, pitch)


# GatPoly filler covers Activ filler with 0.2 um to spare (GFil.j asks 0.18)
# and keeps 0.9 um between neighbours (GFil.c asks 0.8).
front_end_cell = fill_cell("FILL_ACTIV_POLY", 4.9, [
    ((5, 22), (0.45, 0.45, 4.45, 4.45)),
    ((1, 22), (0.65, 0.65, 4.25, 4.25)),
])

# Metal squares by layer: pitch and side of the large square (um). Before
# routing only the SRAMs and pads draw on Metal2, and with the 3 um square it
# came within 1% of the 35% minimum on the placed layout, so it gets 4 um.
# On run 016b's routed layout the density deck read 27.8% of Metal2 over
# the die and 14 windows of 800 um under 25%, all in the core, and one
# window under 25% of Metal4. Metal2 and Metal4 squares therefore stand
# 0.44 um apart (the kit asks 0.42 between fill shapes), the small squares
# too, and fill keeps 0.45 um off wiring (the kit asks 0.42).
metal_squares = {
    8:  (4.2, 3.0),
    10: (4.44, 4.0),
    30: (4.2, 3.0),
    50: (3.44, 3.0),
    67: (4.2, 3.0),
}
small_square = (1.44, 1.0)
wiring_space = 0.45

# Metal1 and Metal2 stood near or under their 35% minimum even so (35.83%
# and 30.63% on run 016b), since a square between routed wires fits only
# where the raster happens to fall into the gap. On these two layers the
# raster is aligned to each free polygon of its own, and fill keeps 0.21
# um off wiring, which with the 0.22 um inset of the square in its
# footprint leaves 0.43 um (the kit asks 0.42).
enhanced_layers = {8: 0.21, 10: 0.21}


def square_cell(name, number, pitch, side):
    inset = (pitch - side) / 2
    return fill_cell(name, pitch, [((number, 22), (inset, inset, inset + side, inset + side))])


large_metal = {number: square_cell(f"FILL_METAL_{number}_L", number, *metal_squares[number]) for number in metal_numbers}
small_metal = {number: square_cell(f"FILL_METAL_{number}_S", number, *small_square) for number in metal_numbers}

# Metal2 routes upright, so the gaps between its wires run upright too.
# There bars 4.56 um long fill more than columns of small squares, whose
# 0.44 um spaces they close: first 2 um wide, then 1 um. A footprint keeps
# the squares' 0.22 um inset on every side.
bar_layers = (10,)
bar_widths = (2.0, 1.0)


def bar_cell(name, number, width):
    index, _ = fill_cell(name, width + 0.44, [((number, 22), (0.22, 0.22, 0.22 + width, 4.78))])
    return index, box(0, 0, width + 0.44, 5.0)


bar_metal = {number: [bar_cell(f"FILL_METAL_{number}_B{int(width)}", number, width) for width in bar_widths]
             for number in bar_layers}

# ============================================================================
# Tiled fill
# ============================================================================

# Tiles are whole multiples of each pitch and start at the die origin, so a
# footprint never crosses a tile edge and the pattern runs on unbroken.
tile_pitches = 48
origin = pya.Point(0, 0)
bar_cells = [bar for bars in bar_metal.values() for bar in bars]
fill_masters = [cell for cell, _ in (front_end_cell, *large_metal.values(), *bar_cells, *small_metal.values())]
not_wiring = [index for index in masters] + fill_masters + [seal_index]


def tiles(pitch):
    size = pitch * tile_pitches
    for x in range(die.left, die.right, size):
        for y in range(die.bottom, die.top, size):
            yield pya.Box(x, y, x + size, y + size)


def wiring_near(number, window):
    found = pya.Region()
    for layer in layers_of(number):
        shapes = top.begin_shapes_rec_touching(layer, window)
        shapes.unselect_cells(not_wiring)
        found.insert(shapes)
    return found


def count_placed(cell_index):
    return sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell_index)


def fill_tiles(cell, keep_out, leftovers=None, raster=origin):
    cell_index, footprint = cell
    for tile in tiles(footprint.width()):
        window = pya.Region(tile) & fill_area
        if window.is_empty():
            continue
        free = window - keep_out(tile.enlarged(um(2.0), um(2.0)))
        if not free.is_empty():
            top.fill_region(free, cell_index, footprint, raster, leftovers, pya.Vector(0, 0), None)


# Activ and GatPoly, 1.2 um off every cell that draws on the front end
front_end_kept = outlines["front_end"].sized(um(1.2))
fill_tiles(front_end_cell, lambda window: front_end_kept & pya.Region(window))
log(f"Activ and GatPoly: {count_placed(front_end_cell[0])} fill cells")

# Metal1 to Metal5, off wiring and 0.6 um off the cells that draw on the layer
# (Metal1 and Metal2: 0.21 um off both, as above). A footprint lies inside one free polygon
# of one tile, and each square stands at least 0.22 um inside its footprint, so
# squares from different polygons stay 0.44 um apart.
for number in metal_numbers:
    space = enhanced_layers.get(number, wiring_space)
    owners = outlines[number].sized(um(min(0.6, space)))
    raster = None if number in enhanced_layers else origin
    leftovers = pya.Region()
    fill_tiles(large_metal[number],
               lambda window: (wiring_near(number, window).sized(um(space)) + (owners & pya.Region(window))),
               leftovers, raster)
    for bar_index, bar_footprint in bar_metal.get(number, []):
        rest = pya.Region()
        top.fill_region(leftovers, bar_index, bar_footprint, raster, rest, pya.Vector(0, 0), None)
        leftovers = rest
        log(f"Metal {number}: {count_placed(bar_index)} bars {bar_footprint.width() * dbu - 0.44:.0f} um wide")
    cell_index, footprint = small_metal[number]
    top.fill_region(leftovers, cell_index, footprint, raster, None, pya.Vector(0, 0), None)
    log(f"Metal {number}: {count_placed(large_metal[number][0])} large and {count_placed(cell_index)} small fill cells")

# ============================================================================
# Output
# ============================================================================

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_gds, options)
log(f"wrote {output_gds}")
