# Global route usage against capacity per tile, as the router saved it in the database
import os

import numpy
from PIL import Image

import picture_canvas as canvas

# Colour scale for usage over capacity, then for overflow in tracks
USAGE_SCALE = [
    (0.0, (255, 255, 255)),
    (0.5, (255, 237, 160)),
    (0.75, (254, 178, 76)),
    (0.9, (240, 59, 32)),
    (1.0, (165, 0, 38)),
]
OVERFLOW_SCALE = [
    (1.0, (150, 80, 255)),
    (4.0, (40, 0, 110)),
]


def colour_map(values, scale):
    stops = numpy.array([stop for stop, colour in scale])
    colours = numpy.array([colour for stop, colour in scale], dtype=float)
    clipped = numpy.clip(values, stops[0], stops[-1])
    return numpy.stack([numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)


# The router saves the raw track count as capacity, and counts the tracks
# that blockages and layer adjustments remove as used, so usage over
# capacity is the share of all tracks that is taken
def read_grid(block):
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("the database holds no global route grid")
    columns = list(grid.getGridX())
    rows = list(grid.getGridY())
    layers = []
    for layer in block.getDataBase().getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        capacity = numpy.zeros((len(rows), len(columns)))
        usage = numpy.zeros((len(rows), len(columns)))
        for column in range(len(columns)):
            for row in range(len(rows)):
                capacity[row, column] = grid.getCapacity(layer, column, row)
                usage[row, column] = grid.getUsage(layer, column, row)
        if capacity.sum() > 0:
            layers.append((layer.getName(), layer.getDirection().lower(), capacity, usage))
    if not layers or all(usage.sum() == 0 for name, direction, capacity, usage in layers):
        raise SystemExit("the database holds no global route usage; it must be read after global_route")
    return numpy.array(columns), numpy.array(rows), layers


# Tiles whose centre lies on a macro
def macro_tiles(block, columns, rows):
    centre_x = numpy.append((columns[:-1] + columns[1:]) / 2, (columns[-1] + block.getDieArea().xMax()) / 2)
    centre_y = numpy.append((rows[:-1] + rows[1:]) / 2, (rows[-1] + block.getDieArea().yMax()) / 2)
    covered = numpy.zeros((len(rows), len(columns)), dtype=bool)
    for inst in canvas.macros(block):
        box = inst.getBBox()
        inside_x = (centre_x > box.xMin()) & (centre_x < box.xMax())
        inside_y = (centre_y > box.yMin()) & (centre_y < box.yMax())
        covered |= inside_y[:, None] & inside_x[None, :]
    return covered


# The macros block most tracks, so they are drawn plain except where
# routes overflow across them
def paint(panel, columns, rows, capacity, usage, overflow, covered):
    ratio = numpy.divide(usage, capacity, out=numpy.zeros_like(usage), where=capacity > 0)
    colours = colour_map(ratio, USAGE_SCALE)
    colours[covered] = canvas.MACRO_FILL
    colours[overflow > 0] = colour_map(overflow[overflow > 0], OVERFLOW_SCALE)

    # Tile under the centre of every pixel of the panel
    x = panel.window[0] + (numpy.arange(panel.width) + 0.5) / panel.scale
    y = panel.window[3] - (numpy.arange(panel.height) + 0.5) / panel.scale
    column_index = numpy.clip(numpy.searchsorted(columns, x, side="right") - 1, 0, len(columns) - 1)
    row_index = numpy.clip(numpy.searchsorted(rows, y, side="right") - 1, 0, len(rows) - 1)
    pixels = colours[row_index[:, None], column_index[None, :]].astype(numpy.uint8)
    panel.image.paste(Image.fromarray(pixels, "RGB"), (0, 0))
    return int((overflow > 0).sum()), int(overflow.max())


def draw_scale(draw, left, top, width):
    label_font = canvas.font(12)
    draw.text((left, top), "usage over capacity per tile", font=canvas.font(13, bold=True), fill=canvas.INK)
    bar_top = top + 24
    steps = 100
    for step in range(steps):
        value = step / (steps - 1)
        colour = tuple(int(channel) for channel in colour_map(numpy.array([value]), USAGE_SCALE)[0])
        x = left + step * width / steps
        draw.rectangle([x, bar_top, x + width / steps + 1, bar_top + 16], fill=colour)
    draw.rectangle([left, bar_top, left + width, bar_top + 16], outline=canvas.INK)
    for value in (0.0, 0.5, 0.75, 0.9, 1.0):
        x = left + value * width
        draw.line([x, bar_top + 16, x, bar_top + 21], fill=canvas.INK)
        draw.text((x, bar_top + 22), f"{value:.0%}", font=label_font, fill=canvas.INK, anchor="mt")

    over_top = bar_top + 50
    draw.text((left, over_top), "tiles over capacity, by overflow", font=canvas.font(13, bold=True), fill=canvas.INK)
    for index, tracks in enumerate((1, 2, 3, 4)):
        colour = tuple(int(channel) for channel in colour_map(numpy.array([tracks]), OVERFLOW_SCALE)[0])
        x = left + index * 90
        draw.rectangle([x, over_top + 24, x + 16, over_top + 40], fill=colour, outline=canvas.INK)
        draw.text((x + 22, over_top + 32), f"{tracks}{'+' if tracks == 4 else ''} track{'s' if tracks > 1 else ''}",
                  font=label_font, fill=canvas.INK, anchor="lm")

    macro_top = over_top + 56
    draw.rectangle([left, macro_top, left + 16, macro_top + 16], fill=canvas.MACRO_FILL, outline=canvas.INK)
    draw.text((left + 22, macro_top + 8), "SRAM macro, where no route overflows", font=label_font,
              fill=canvas.INK, anchor="lm")


def main():
    path = os.environ["IN"]
    database, block = canvas.load_block(path)
    columns, rows, layers = read_grid(block)
    caption = os.environ.get("CAPTION", path)
    tile = (columns[1] - columns[0]) / block.getDbUnitsPerMicron()

    panels = canvas.six_panels(block, canvas.HEADER)
    bottom = panels[-1].top + panels[-1].height
    image, draw = canvas.new_image(bottom + canvas.MARGIN)
    canvas.header(draw, f"{block.getName()} global route congestion",
                  f"{caption}, {len(columns)} by {len(rows)} tiles of {tile:g} um; "
                  "tracks taken by blockages and layer adjustments count as used")

    # The first map takes usage over capacity summed over the layers, and
    # the overflow of every layer
    maps = [(name, direction, capacity, usage, numpy.maximum(usage - capacity, 0))
            for name, direction, capacity, usage in layers]
    maps.insert(0, ("all layers", "",
                    sum(layer[2] for layer in maps), sum(layer[3] for layer in maps), sum(layer[4] for layer in maps)))
    if len(maps) > len(panels) - 1:
        raise SystemExit(f"{len(layers)} routing layers with capacity, room for {len(panels) - 2}")
    covered = macro_tiles(block, columns, rows)
    for panel, (name, direction, capacity, usage, overflow) in zip(panels, maps):
        tiles, worst = paint(panel, columns, rows, capacity, usage, overflow, covered)
        panel.draw_macros(fill=None, outline=canvas.INK, labels=False)
        panel.outline()
        size = 15 if panel.width > 700 else 12
        if name == "all layers":
            title = f"all layers: {tiles:,} tiles over capacity on some layer, {int(overflow.sum()):,} tracks in all"
        else:
            title = (f"{name} ({direction}): {tiles:,} tiles over capacity, "
                     f"{int(overflow.sum()):,} tracks, at most {worst} in a tile")
        panel.place(image, draw, title, size=size)
        print(title)

    spare = panels[len(maps)]
    draw_scale(draw, spare.left + 10, spare.top + 10, spare.width - 40)
    canvas.save(image, os.environ["OUT"])


main()
