# Placement coloured by the top-level instance that each cell belongs to
import collections
import os
import re

import picture_canvas as canvas

# Legend order and colours, so that pictures of different runs compare
UNITS = [
    ("ingress", (31, 119, 180)),
    ("queues", (255, 127, 14)),
    ("scheduler", (140, 86, 75)),
    ("remap", (214, 39, 40)),
    ("upstream_pages", (148, 103, 189)),
    ("egress0", (23, 190, 207)),
    ("egress1", (0, 128, 128)),
    ("uplink0", (44, 160, 44)),
    ("uplink1", (152, 223, 138)),
    ("downstream", (227, 119, 194)),
    ("registers", (188, 189, 34)),
    ("cfg logic", (120, 60, 20)),
    ("top level", (255, 200, 0)),
    ("clock tree", (20, 20, 20)),
    ("repair buffers", (170, 170, 170)),
]
SPARE_COLOURS = [(0, 0, 128), (128, 0, 64), (90, 90, 0), (0, 90, 90)]
MERGED = {
    "cfg_slave": "cfg logic",
    "cfg_side": "cfg logic",
    "cfg_reset_sync": "cfg logic",
    "core_reset_sync": "top level",
}

# Cells that the flow added, by the names the OpenROAD stages give them
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clknet_|delaybuf_|delaynet_|clkinv_|cts_)|_clock_mux\.")
REPAIR = re.compile(r"^(place|hold|wire|gain|input|output|rebuffer|split|load_slew|max_cap|max_length|fanout"
                    r"|repair|test_mode_buffer|scan_en_buffer|ANTENNA)")

# Nets wider than this (clocks, resets, scan enable) say nothing about
# where a cell belongs
WIDE_NET = 64


def plain(name):
    return name.replace("\\", "")


# Flops named after a top-level wire, such as held[3], belong to whichever
# unit drives that wire, so they count as unnamed
def named_unit(name):
    if CLOCK_TREE.search(name):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    stem = name.split("[")[0]
    if "." not in stem:
        return None
    unit = stem.split(".")[0]
    return MERGED.get(unit, unit)


def net_unit(net):
    name = plain(net.getName())
    stem = name.split("[")[0]
    if "." not in stem or CLOCK_TREE.search(name):
        return None
    unit = stem.split(".")[0]
    return MERGED.get(unit, unit)


# A cell that synthesis left unnamed takes the unit of the net it drives,
# when that net kept a name, or else the unit that most of its nearest
# named neighbours in the netlist belong to. Added buffers pass the search
# on but give no unit.
def assign_units(block):
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" or inst.getMaster().isBlock()]
    unit = {}
    for inst in cells:
        name = plain(inst.getName())
        found = named_unit(name)
        if found is None:
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    found = net_unit(iterm.getNet())
                    if found:
                        break
        unit[inst.getId()] = found

    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms()]
        if len(members) < 2 or len(members) > WIDE_NET:
            continue
        for member in members:
            neighbours[member].extend(members)

    frontier = [inst_id for inst_id in sorted(unit) if unit[inst_id] not in (None, "clock tree", "repair buffers")]
    carried = {inst_id: unit[inst_id] for inst_id in frontier}
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst_id in frontier:
            for other in neighbours[inst_id]:
                if other not in carried and other in unit:
                    votes[other][carried[inst_id]] += 1
        for other, counter in votes.items():
            carried[other] = counter.most_common(1)[0][0]
            if unit[other] is None:
                unit[other] = carried[other]
        frontier = sorted(votes)

    unresolved = sum(1 for value in unit.values() if value is None)
    for inst_id, value in unit.items():
        if value is None:
            unit[inst_id] = "top level"
    return cells, unit, unresolved


def main():
    path = os.environ["IN"]
    database, block = canvas.load_block(path)
    cells, unit, unresolved = assign_units(block)

    colours = dict(UNITS)
    spare = iter(SPARE_COLOURS)
    for value in sorted(set(unit.values()) - set(colours)):
        colours[value] = next(spare, (60, 60, 60))
    counts = collections.Counter(unit[inst.getId()] for inst in cells if not inst.getMaster().isBlock())
    print(", ".join(f"{name} {counts[name]}" for name in colours if counts[name]))
    print(f"{unresolved} cells reached no named cell and count as top level")

    panel = canvas.Panel(block, canvas.MARGIN, canvas.HEADER + 6, canvas.WIDTH - 2 * canvas.MARGIN)
    image, draw = canvas.new_image(panel.top + panel.height + 200)
    canvas.header(draw, f"{block.getName()} placement by unit",
                  os.environ.get("CAPTION", path)
                  + f", {len(cells) - len(canvas.macros(block)):,} cells; unnamed cells take the unit of their nearest named neighbours")

    # Large cells first, so that small ones stay visible on top
    standard = [inst for inst in cells if not inst.getMaster().isBlock()]
    standard.sort(key=lambda inst: -inst.getMaster().getWidth())
    for inst in standard:
        panel.draw.rectangle(panel.rectangle(inst.getBBox()), fill=colours[unit[inst.getId()]])
    fills = {inst.getName(): canvas.tint(colours[unit[inst.getId()]], 0.7) for inst in canvas.macros(block)}
    panel.draw_macros(fills=fills)
    panel.outline()
    panel.place(image, draw)

    items = [(colours[name], f"{name} {counts[name]:,}", "box") for name in colours if counts[name]]
    bottom = canvas.legend(draw, items, canvas.MARGIN, panel.top + panel.height + 10, canvas.WIDTH - canvas.MARGIN)
    canvas.save(image.crop((0, 0, image.width, bottom + canvas.MARGIN)), os.environ["OUT"])


main()
