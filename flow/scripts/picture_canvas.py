# Drawing helpers shared by the picture scripts
import os

import odb
from PIL import Image, ImageDraw, ImageFont

WIDTH = 1600
MAX_BYTES = 600_000
MARGIN = 12
INK = (40, 40, 40)
MACRO_FILL = (226, 226, 230)
HEADER = MARGIN + 50


# The caller keeps the database as well as the block, because the block
# is freed with its database
def load_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{path} holds no block")
    return database, chip.getBlock()


def font(size, bold=False):
    name = "DejaVuSans-Bold.ttf" if bold else "DejaVuSans.ttf"
    try:
        return ImageFont.truetype(name, size)
    except OSError:
        return ImageFont.load_default(size)


def tint(colour, amount):
    return tuple(round(channel + (255 - channel) * amount) for channel in colour)


def macros(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    return sorted(found, key=lambda inst: inst.getName())


def macro_label(inst):
    name = inst.getName().replace("\\", "")
    if name.endswith(".macro"):
        name = name[: -len(".macro")]
    return name.split(".")


class Panel:
    """A window on the die, drawn into its own image and placed at (left, top)."""

    def __init__(self, block, left, top, width):
        die = block.getDieArea()
        self.block = block
        self.die = die
        self.left = round(left)
        self.top = round(top)
        self.width = round(width)
        self.height = round(width * die.dy() / die.dx())
        self.image = Image.new("RGB", (self.width, self.height), "white")
        self.draw = ImageDraw.Draw(self.image)
        self.window = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.scale = self.width / die.dx()

    # Shows only the given box, widened to the panel's shape and kept on the die
    def zoom(self, x_min, y_min, x_max, y_max):
        die = self.die
        width = max(x_max - x_min, (y_max - y_min) * die.dx() / die.dy())
        width = min(width, die.dx())
        height = width * die.dy() / die.dx()
        left = min(max((x_min + x_max - width) / 2, die.xMin()), die.xMax() - width)
        bottom = min(max((y_min + y_max - height) / 2, die.yMin()), die.yMax() - height)
        self.window = (left, bottom, left + width, bottom + height)
        self.scale = self.width / width

    def point(self, x, y):
        return ((x - self.window[0]) * self.scale, (self.window[3] - y) * self.scale)

    def rectangle(self, box):
        left, top = self.point(box.xMin(), box.yMax())
        right, bottom = self.point(box.xMax(), box.yMin())
        return [left, top, max(right, left + 1), max(bottom, top + 1)]

    def outline(self):
        self.draw.rectangle(self.rectangle(self.die), outline=INK, width=2)
        self.draw.rectangle(self.rectangle(self.block.getCoreArea()), outline=(150, 150, 150), width=1)

    def draw_macros(self, fill=MACRO_FILL, outline=INK, fills=None, labels=True):
        label_font = font(max(9, min(15, round(self.width / 110))))
        for inst in macros(self.block):
            box = self.rectangle(inst.getBBox())
            colour = fills.get(inst.getName(), fill) if fills else fill
            self.draw.rectangle(box, fill=colour, outline=outline, width=2 if self.width > 700 else 1)
            if labels and self.width > 700:
                text = "\n".join(macro_label(inst))
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                self.draw.multiline_text(centre, text, font=label_font, fill=INK, anchor="mm", align="center")

    def place(self, image, draw, title=None, size=15):
        image.paste(self.image, (self.left, self.top))
        draw.rectangle([self.left - 1, self.top - 1, self.left + self.width, self.top + self.height], outline=INK, width=2)
        if title:
            draw.text((self.left, self.top - 4), title, font=font(size, bold=True), fill=INK, anchor="ld")


# One large panel with two small ones to its right and three below
def six_panels(block, top, title_height=22, gap=16):
    small_width = (WIDTH - 2 * MARGIN - 2 * gap) / 3
    large = Panel(block, MARGIN, top + title_height, 2 * small_width + gap)
    right = MARGIN + 2 * (small_width + gap)
    first = Panel(block, right, top + title_height, small_width)
    second = Panel(block, right, first.top + first.height + title_height + 8, small_width)
    row = max(large.top + large.height, second.top + second.height) + title_height + 8
    bottom = [Panel(block, MARGIN + column * (small_width + gap), row, small_width) for column in range(3)]
    return [large, first, second] + bottom


def header(draw, title, caption):
    draw.text((MARGIN, MARGIN), title, font=font(20, bold=True), fill=INK, anchor="lt")
    draw.text((MARGIN, MARGIN + 27), caption, font=font(13), fill=(90, 90, 90), anchor="lt")


def legend(draw, items, left, top, right, size=13):
    """Swatches in rows from (left, top); items are (colour, text, shape). Returns the bottom."""
    legend_font = font(size)
    x = left
    y = top
    step = size + 10
    for colour, text, shape in items:
        width = 22 + draw.textlength(text, font=legend_font) + 18
        if x + width > right and x > left:
            x = left
            y += step
        swatch(draw, shape, x + 7, y + step / 2 - 2, 7, colour)
        draw.text((x + 20, y + step / 2 - 2), text, font=legend_font, fill=INK, anchor="lm")
        x += width
    return y + step


def swatch(draw, shape, x, y, radius, colour):
    if shape == "line":
        draw.line([x - radius - 2, y, x + radius + 2, y], fill=colour, width=3)
    elif shape == "diamond":
        draw.polygon([(x, y - radius), (x + radius, y), (x, y + radius), (x - radius, y)], fill=colour, outline=INK)
    elif shape == "triangle":
        triangle(draw, x, y, radius, colour)
    elif shape == "square":
        square(draw, x, y, radius * 0.6, colour)
    else:
        draw.rectangle([x - radius, y - radius, x + radius, y + radius], fill=colour, outline=INK)


def triangle(draw, x, y, radius, colour):
    draw.polygon([(x, y - radius), (x + radius, y + radius * 0.8), (x - radius, y + radius * 0.8)],
                 fill=colour, outline=INK)


def square(draw, x, y, radius, colour):
    draw.rectangle([x - radius, y - radius, x + radius, y + radius], fill=colour, outline=INK)


def new_image(height):
    image = Image.new("RGB", (WIDTH, round(height)), "white")
    return image, ImageDraw.Draw(image)


# Saved as a palette image when the full colour one is too large for the
# repository; a picture that is still too large is an error
def save(image, path):
    if image.width > WIDTH:
        raise SystemExit(f"{path}: {image.width} px wide, more than {WIDTH}")
    image.save(path, optimize=True)
    if os.path.getsize(path) > MAX_BYTES:
        image.quantize(colors=256, dither=Image.Dither.NONE).save(path, optimize=True)
    size = os.path.getsize(path)
    if size > MAX_BYTES:
        raise SystemExit(f"{path}: {size} bytes, more than {MAX_BYTES}")
    print(f"wrote {path}, {image.width} by {image.height} px, {size} bytes")
