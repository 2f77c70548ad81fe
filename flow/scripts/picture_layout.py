# Routed layout from the GDS, with the macros named from the database
import io
import os

import klayout.db as kdb
import klayout.lay as lay
from PIL import Image, ImageDraw

import picture_canvas as canvas

# sky130 GDS layer and datatype of the metals, with colour and KLayout
# stipple. The stipples are sparse so that the lower layers show through.
METALS = [
    ("met1", 68, 20, (160, 168, 192), 3),
    ("met2", 69, 20, (224, 96, 96), 3),
    ("met3", 70, 20, (64, 176, 64), 3),
    ("met4", 71, 20, (80, 128, 255), 3),
    ("met5", 72, 20, (255, 153, 0), 1),
]


def render(gds, die, width, height):
    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, False)
    layout = view.active_cellview().layout()
    view.clear_layers()
    for name, layer, datatype, colour, stipple in METALS:
        if layout.find_layer(layer, datatype) is None:
            raise SystemExit(f"{gds} has no {name} ({layer}/{datatype})")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        properties.frame_color = properties.fill_color
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.resize(width, height)
    view.zoom_box(kdb.DBox(die.xMin() / 1000, die.yMin() / 1000, die.xMax() / 1000, die.yMax() / 1000))
    pixels = view.get_pixels(width, height)
    return Image.open(io.BytesIO(pixels.to_png_data())).convert("RGB")


def main():
    path = os.environ["IN"]
    gds = os.environ["GDS"]
    if not os.path.isfile(gds):
        raise SystemExit(f"no layout {gds}")
    database, block = canvas.load_block(path)
    if block.getDbUnitsPerMicron() != 1000:
        raise SystemExit("the database unit must be 1 nm, as in the GDS")

    panel = canvas.Panel(block, canvas.MARGIN, canvas.HEADER + 6, canvas.WIDTH - 2 * canvas.MARGIN)
    image, draw = canvas.new_image(panel.top + panel.height + 200)
    canvas.header(draw, f"{block.getName()} routed layout",
                  f"{os.environ.get('CAPTION', gds)}, metals only; {len(canvas.macros(block))} SRAM macros named from the database")
    panel.image.paste(render(gds, block.getDieArea(), panel.width, panel.height), (0, 0))

    # Macro names on translucent plates, so that the routing stays visible
    overlay = Image.new("RGBA", panel.image.size, (0, 0, 0, 0))
    plates = ImageDraw.Draw(overlay)
    label_font = canvas.font(15, bold=True)
    for inst in canvas.macros(block):
        box = panel.rectangle(inst.getBBox())
        plates.rectangle(box, outline=canvas.INK + (255,), width=2)
        text = "\n".join(canvas.macro_label(inst))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        extent = plates.multiline_textbbox(centre, text, font=label_font, anchor="mm", align="center")
        plates.rectangle([extent[0] - 6, extent[1] - 4, extent[2] + 6, extent[3] + 4], fill=(255, 255, 255, 210))
        plates.multiline_text(centre, text, font=label_font, fill=canvas.INK + (255,), anchor="mm", align="center")
    panel.image = Image.alpha_composite(panel.image.convert("RGBA"), overlay).convert("RGB")
    panel.draw = ImageDraw.Draw(panel.image)
    panel.outline()
    panel.place(image, draw)

    items = [(colour, name, "box") for name, layer, datatype, colour, stipple in METALS]
    bottom = canvas.legend(draw, items, canvas.MARGIN, panel.top + panel.height + 10, canvas.WIDTH - canvas.MARGIN)
    canvas.save(image.crop((0, 0, image.width, bottom + canvas.MARGIN)), os.environ["OUT"])


main()
