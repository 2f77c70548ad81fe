# Clock trees drawn as flylines from each driver to its loads, one panel a clock
import os
import re

import picture_canvas as canvas

# Clock, port and colour; the names are those of the constraints
CLOCKS = [
    ("core", "clk_core", (200, 40, 40)),
    ("cfg", "clk_cfg", (30, 120, 200)),
    ("scan", "clk_scan", (120, 60, 170)),
    ("up0_rx", "clk_up0_rx", (20, 140, 60)),
    ("up1_rx", "clk_up1_rx", (200, 120, 0)),
    ("up_tx", "clk_up_tx", (0, 140, 150)),
]
GATE = re.compile(r"dlclkp")
MUX = re.compile(r"__mux2")
LOAD_PINS = {"CLK", "GATE", "clk0", "clk1"}


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = iterm.getNet()
            if any(load.isInputSignal() for load in net.getITerms()) or net.getBTerms():
                return net
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return (x, y)


class Tree:
    def __init__(self, name, colour):
        self.name = name
        self.colour = colour
        self.nets = []
        self.buffers = []
        self.gates = []
        self.muxes = []
        self.sinks = 0
        self.dummy_loads = 0
        self.other_loads = []


# Walks from the port through buffers, inverters, clock gates and the root
# muxes. A net that an earlier clock reached is not walked again.
def trace(block, tree, port, owner):
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        raise SystemExit(f"clock port {port} not found or unconnected")
    root = term.getNet()
    box = term.getBBox()
    pending = [(root, ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2), 0)]
    while pending:
        net, source, depth = pending.pop()
        if net.getId() in owner:
            continue
        owner[net.getId()] = tree.name
        loads = []
        trunk = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            point = pin_point(iterm)
            loads.append(point)
            onward = None
            if MUX.search(master) and pin in ("A0", "A1"):
                tree.muxes.append(point)
                onward = output_net(inst)
                if onward is not None and onward.getId() in owner:
                    onward = None
            elif GATE.search(master) and pin == "CLK":
                tree.gates.append(point)
                onward = output_net(inst)
            elif inst.getMaster().isBlock() or pin in LOAD_PINS:
                tree.sinks += 1
            elif single_input(inst):
                onward = output_net(inst)
                if onward is None:
                    tree.dummy_loads += 1
                else:
                    tree.buffers.append(point)
            else:
                tree.other_loads.append(f"{inst.getName()}/{pin}")
            if onward is not None:
                trunk = True
                pending.append((onward, point, depth + 1))
        tree.nets.append((source, loads, trunk, depth))


def draw_tree(panel, tree):
    draw = panel.draw
    leaf_colour = canvas.tint(tree.colour, 0.45)
    large = panel.width > 700
    for source, loads, trunk, depth in tree.nets:
        if trunk:
            continue
        start = panel.point(*source)
        for load in loads:
            draw.line([start, panel.point(*load)], fill=leaf_colour, width=1)

    # Trunk nets near the root are drawn wider, and over the deeper ones
    trunks = sorted((net for net in tree.nets if net[2]), key=lambda net: -net[3])
    for source, loads, trunk, depth in trunks:
        width = 3 if depth <= 2 else 2 if depth <= 4 else 1
        start = panel.point(*source)
        for load in loads:
            draw.line([start, panel.point(*load)], fill=tree.colour, width=width if large else min(width, 2))
    dark = tuple(channel // 2 for channel in tree.colour)
    for point in tree.buffers:
        x, y = panel.point(*point)
        draw.rectangle([x - 1.5, y - 1.5, x + 1.5, y + 1.5], fill=tree.colour, outline=dark)
    for point in tree.gates:
        canvas.triangle(draw, *panel.point(*point), 5 if large else 4, "white")
    for point in tree.muxes:
        canvas.swatch(draw, "diamond", *panel.point(*point), 8 if large else 6, "yellow")


# A tree that covers little of the die is shown enlarged in its small panel
def zoom_to_tree(panel, tree):
    points = [point for source, loads, trunk, depth in tree.nets for point in [source] + loads]
    x_values = [x for x, y in points]
    y_values = [y for x, y in points]
    die = panel.die
    if max(x_values) - min(x_values) > die.dx() / 2 or max(y_values) - min(y_values) > die.dy() / 2:
        return False
    margin = 100 * panel.block.getDbUnitsPerMicron()
    panel.zoom(min(x_values) - margin, min(y_values) - margin, max(x_values) + margin, max(y_values) + margin)
    return True


def summary(tree):
    if tree.name == "scan":
        return (f"scan: {len(tree.nets)} nets and {len(tree.buffers)} buffers to {len(tree.muxes)} root muxes, "
                f"then the functional trees")
    return (f"{tree.name}: {tree.sinks:,} sinks, {len(tree.nets):,} nets, {len(tree.buffers):,} buffers, "
            f"{len(tree.gates)} gates")


def main():
    path = os.environ["IN"]
    database, block = canvas.load_block(path)

    # Scan goes last, so that it keeps only what the functional clocks did not reach
    owner = {}
    trees = {}
    for name, port, colour in sorted(CLOCKS, key=lambda clock: clock[0] == "scan"):
        trees[name] = Tree(name, colour)
        trace(block, trees[name], port, owner)
    for tree in trees.values():
        print(summary(tree) + (f", {tree.dummy_loads} dummy loads" if tree.dummy_loads else ""))
        if tree.other_loads:
            raise SystemExit(f"{tree.name} reaches pins that are neither sinks nor tree cells: "
                             + ", ".join(tree.other_loads[:5]))
        if tree.sinks == 0 and tree.name != "scan":
            raise SystemExit(f"{tree.name} reaches no sink")

    panels = canvas.six_panels(block, canvas.HEADER)
    bottom = panels[-1].top + panels[-1].height
    image, draw = canvas.new_image(bottom + 70)
    canvas.header(draw, f"{block.getName()} clock trees",
                  os.environ.get("CAPTION", path) + ", flylines from each driver to its loads")
    for panel, (name, port, colour) in zip(panels, CLOCKS):
        tree = trees[name]
        title = summary(tree)
        if panel.width < 700 and zoom_to_tree(panel, tree):
            title += ", enlarged"
        panel.draw_macros(labels=False)
        panel.outline()
        draw_tree(panel, tree)
        panel.place(image, draw, title, size=15 if panel.width > 700 else 12)

    items = [
        ((120, 120, 120), "net between tree cells", "line"),
        (canvas.tint((120, 120, 120), 0.45), "net to sinks (flops, macros)", "line"),
        ("yellow", "root mux", "diamond"),
        ("white", "clock gate", "triangle"),
        ((120, 120, 120), "buffer or inverter", "square"),
        (canvas.MACRO_FILL, "SRAM macro", "box"),
    ]
    canvas.legend(draw, items, canvas.MARGIN, bottom + 14, canvas.WIDTH - canvas.MARGIN)
    canvas.save(image, os.environ["OUT"])


main()
