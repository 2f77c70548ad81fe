#!/usr/bin/env python3
"""Hand-off views read back and held against each other and against flat timing."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

DESIGN = "npv_gateway"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "scan_shift")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Largest difference between a model figure and the same figure of flat
# timing (Integration notes, Hand-off views). Setup and hold come from the
# same netlist, SPEF and corner on both sides, so they differ by rounding
# alone. The model drives the outside load through the output driver's
# table and leaves out the resistance of the wire from the driver to the
# pin. No port wire is longer than the block's half perimeter (5.3 mm),
# which is 5.3 kOhm in minimum-width met2 at the max RC corner, or 53 ps at
# the 10 fF load.
TOLERANCE_NS = {"setup": 0.010, "hold": 0.010, "clock_to_output": 0.060}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problem{'' if len(problems) == 1 else 's'}, {summary}")
            for problem in problems[:12]:
                print(f"    {problem}")
            if len(problems) > 12:
                print(f"    and {len(problems) - 12} more")
        else:
            print(f"PASS {name}: {summary}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

LEF_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS", "FOREIGN", "CLASS",
               "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
               "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "PROPERTY"}


def read_lef(path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    pin = None
    target = None
    layer = None
    in_macro = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if words[1] != DESIGN:
                raise ValueError(f"{path}:{number}: macro {words[1]}, not {DESIGN}")
            in_macro = True
        elif not in_macro or keyword in LEF_IGNORED:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][unescape(words[1])] = pin
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword in ("PORT", "OBS"):
            target = keyword
            layer = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and target and layer:
            values = [float(word) for word in words[1:] if word != "MASK"][-4:]
            if target == "PORT":
                pin["rects"].append((layer, *values))
            else:
                macro["obstructions"].setdefault(layer, []).append(tuple(values))
        elif keyword == "END":
            if len(words) == 1:
                target = None
            elif words[1] == DESIGN:
                in_macro = False
            else:
                pin = None
        else:
            raise ValueError(f"{path}:{number}: unparsed LEF line: {line.strip()}")
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE for {DESIGN}")
    return macro


def routing_layers(technology_lef):
    layers = []
    name = None
    for line in open(technology_lef):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name:
            layers.append(name)
    return layers


# GDS layer numbers from the layer map of the kit's KLayout technology
def layer_map(technology):
    text = open(technology).read()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise ValueError(f"{technology}: no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


# Verilog ports of the top module: each bit's direction, and the
# declarations as (direction, name, range)

def read_declarations(path):
    text = open(path).read()
    start = re.search(rf"^module\s+{DESIGN}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {DESIGN}")
    end = text.index("endmodule", start.end())
    declarations = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*?);", re.M | re.S)
    for direction, bits, names in declaration.findall(text, start.end(), end):
        for name in re.findall(r"\\\S+|[\w$]+", names):
            declarations.append((direction, name, bits.replace(" ", "")))
    if not declarations:
        raise ValueError(f"{path}: {DESIGN} has no ports")
    return declarations


def read_ports(path):
    ports = {}
    for direction, name, bits in read_declarations(path):
        name = name.lstrip("\\")
        if bits:
            left, right = (int(value) for value in bits.strip("[]").split(":"))
            for index in range(min(left, right), max(left, right) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


# The block as one instance of its model, for binding in OpenSTA
def write_context(netlist, path):
    declarations = read_declarations(netlist)

    def spelled(name):
        return f"{name} " if name.startswith("\\") else name
    names = [spelled(name) for _, name, _ in declarations]
    with open(path, "w") as output:
        output.write(f"module handoff_context ({', '.join(names)});\n")
        for (direction, _, bits), name in zip(declarations, names):
            output.write(f"  {direction} {bits + ' ' if bits else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        output.write(f"  {DESIGN} block ({connections});\nendmodule\n")


# Liberty: groups as (kind, arguments, attributes, children)

LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])')


def liberty_tokens(path):
    text = open(path).read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in LIBERTY_TOKEN.finditer(text):
        quoted, word, mark = match.groups()
        if quoted is not None:
            yield ("word", unescape(quoted))
        elif word is not None:
            yield ("word", word)
        else:
            yield ("mark", mark)


def read_liberty(path):
    tokens = list(liberty_tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a group")
        token = tokens[position]
        position += 1
        if expected and token != ("mark", expected):
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r} at token {position}")
        return token

    def arguments():
        values = []
        while True:
            kind, value = take()
            if (kind, value) == ("mark", ")"):
                return values
            if kind == "word":
                values.append(value)

    def group(kind, args):
        attributes = {}
        children = []
        while True:
            token_kind, name = take()
            if (token_kind, name) == ("mark", "}"):
                return (kind, args, attributes, children)
            if token_kind != "word":
                raise ValueError(f"{path}: unexpected {name!r} in {kind}")
            token_kind, mark = take()
            if mark == ":":
                values = []
                while tokens[position] != ("mark", ";"):
                    values.append(take()[1])
                take(";")
                attributes[name] = " ".join(values)
            elif mark == "(":
                values = arguments()
                if tokens[position] == ("mark", "{"):
                    take("{")
                    children.append(group(name, values))
                else:
                    if tokens[position] == ("mark", ";"):
                        take(";")
                    attributes[name] = values
            else:
                raise ValueError(f"{path}: unexpected {mark!r} after {name}")

    kind, name = take()
    if name != "library":
        raise ValueError(f"{path}: not a Liberty library")
    take("(")
    values = arguments()
    take("{")
    return group(name, values)


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(values):
    return [float(value) for value in " ".join(values).replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def model_arcs(library, loads, clock_names):
    """Figures of the model as {(check, port, clock, edge, transition): ns}, and its pins."""
    cells = [cell for cell in children(library, "cell") if cell[1] == [DESIGN]]
    if len(cells) != 1:
        raise ValueError(f"the library has no single cell {DESIGN}")
    cell = cells[0]
    templates = {group[1][0]: group for group in children(library, "lu_table_template")}
    pins = {}
    for pin in children(cell, "pin") + [member for bus in children(cell, "bus") for member in children(bus, "pin")]:
        pins[pin[1][0]] = pin
    arcs = {}
    unread = []
    for name, pin in pins.items():
        for timing in children(pin, "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            # Insertion delay of the clock pins, for information only
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)|(rising|falling)_edge", kind)
            if not match or related not in clock_names:
                unread.append(f"{name}: {kind} from {related}")
                continue
            clock = clock_names[related]
            if match.group(1):
                check, edge = match.group(1), "rise" if match.group(2) == "rising" else "fall"
                for table in timing[3]:
                    transition = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table[0])
                    if transition:
                        arcs[(check, name, clock, edge, transition)] = numbers(table[2]["values"])[0]
            else:
                edge = "rise" if match.group(3) == "rising" else "fall"
                for table in timing[3]:
                    transition = {"cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                    if not transition:
                        continue
                    axis = table[2].get("index_1") or templates[table[1][0]][2]["index_1"]
                    if name not in loads:
                        unread.append(f"{name}: no load in the SDC")
                        continue
                    # The pin's own capacitance is the port net's, which a
                    # reader adds to the outside load
                    load = loads[name] + float(pin[2].get("capacitance", "0"))
                    value = interpolate(numbers(axis), numbers(table[2]["values"]), load)
                    arcs[("clock_to_output", name, clock, edge, transition)] = value
    return arcs, {name: pin[2].get("direction") for name, pin in pins.items()}, unread


# Flat figures and SDC reading in plain OpenSTA

def run_sta(work, views, task, corner, mode=None):
    name = f"{task}_{mode or corner}"
    environment = dict(os.environ, VIEWS=views, TASK=task, CORNER=corner, MODE=mode or "func",
                       FIGURES=os.path.join(work, f"{name}.tsv"), CONTEXT=os.path.join(work, "context.v"))
    environment.setdefault("MACRO_DIR", os.path.join(ROOT, "build", "flow", "macros"))
    log = os.path.join(work, f"{name}.log")
    script = os.path.join(ROOT, "scripts", "handoff_check.tcl")
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    print(f"sta {name}: {time.monotonic() - start:.0f} s", flush=True)
    return name, result.returncode, open(log).read()


def sta_problems(returncode, log):
    problems = [line for line in log.splitlines() if re.match(r"\[?(Error|ERROR|Warning|WARNING)", line)]
    if returncode:
        problems.append(f"sta exited with {returncode}")
    return problems


def read_figures(path):
    """Flat figures as {(check, port, clock, edge, transition): (ns, rests on an SRAM)}."""
    figures = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7 or fields[6] not in ("0", "1"):
            raise ValueError(f"{path}:{number}: unparsed line")
        figures[tuple(fields[:5])] = (float(fields[5]), fields[6] == "1")
    return figures


def sdc_facts(path):
    text = open(path).read()
    clocks = {name: braced or bare for name, braced, bare in
              re.findall(r"^create_clock -name (\S+) .*\[get_ports (?:\{([^}]+)\}|(\S+?))\]", text, re.M)}
    loads = {}
    for value, braced, bare in re.findall(r"^set_load -pin_load (\S+) \[get_ports (?:\{([^}]+)\}|(\S+?))\]", text, re.M):
        loads[braced or bare] = float(value)
    return text, {port: clock for clock, port in clocks.items()}, loads


# Checks

def check_layout(report, views, platform):
    lef = read_lef(os.path.join(views, f"{DESIGN}.lef"))
    layers = layer_map(os.path.join(platform, "sky130hd.lyt"))
    layout = kdb.Layout()
    layout.read(os.path.join(views, f"{DESIGN}.gds"))
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        report.result("gds top cell", [f"top cells {tops}"], "")
        return
    top = layout.cell(DESIGN)

    # LEF shapes in database units, shifted by the macro's origin
    x0, y0 = lef["origin"]

    def to_box(x1, y1, x2, y2):
        return (round((x1 + x0) / dbu), round((y1 + y0) / dbu), round((x2 + x0) / dbu), round((y2 + y0) / dbu))

    def index(name):
        return layout.find_layer(*layers[name])

    # Outline against the boundary and the bounding box
    width, height = lef["size"]
    outline = (0, 0, round(width / dbu), round(height / dbu))
    problems = []
    boundary_layer = index("prBoundary.boundary")
    boundaries = [] if boundary_layer is None else [shape.bbox() for shape in top.shapes(boundary_layer).each()]
    if len(boundaries) != 1:
        problems.append(f"{len(boundaries)} boundary shapes on prBoundary.boundary")
    elif (boundaries[0].left, boundaries[0].bottom, boundaries[0].right, boundaries[0].top) != outline:
        problems.append(f"GDS boundary {boundaries[0].to_dtype(dbu)} against the LEF outline 0 0 {width} {height}")
    extent = top.bbox()
    if extent.left < 0 or extent.bottom < 0 or extent.right > outline[2] or extent.top > outline[3]:
        problems.append(f"GDS extent {extent.to_dtype(dbu)} outside the LEF outline 0 0 {width} {height}")
    report.result("outline", problems, f"LEF {width} by {height} um, GDS boundary and extent {extent.to_dtype(dbu)}")

    # GDS pin shapes and labels on the routing layers
    shapes = {}
    labels = []
    for layer in routing_layers(os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef")):
        shapes[layer] = set()
        pin_index = index(f"{layer}.pin")
        label_index = index(f"{layer}.label")
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = shape.bbox()
                shapes[layer].add((box.left, box.bottom, box.right, box.top))
        if label_index is not None:
            for shape in top.shapes(label_index).each(kdb.Shapes.STexts):
                labels.append((layer, shape.text.string, shape.text.x, shape.text.y))

    # Every LEF pin shape is a GDS pin shape, on the block's edge for a signal
    problems = []
    pin_boxes = {}
    for name, pin in lef["pins"].items():
        if not pin["rects"]:
            problems.append(f"{name}: no shape in the LEF")
        boxes = [(layer, to_box(*rect)) for layer, *rect in pin["rects"]]
        pin_boxes[name] = boxes
        for layer, box in boxes:
            if box not in shapes.get(layer, set()):
                problems.append(f"{name}: {layer} {[value * dbu for value in box]} is no pin shape in the GDS")
        on_edge = any(box[0] <= 0 or box[1] <= 0 or box[2] >= outline[2] or box[3] >= outline[3] for _, box in boxes)
        if pin["use"] not in ("POWER", "GROUND") and not on_edge:
            problems.append(f"{name}: not on the block's edge")

    # and every GDS pin shape is a LEF pin shape
    lef_shapes = {(layer, box) for boxes in pin_boxes.values() for layer, box in boxes}
    for layer, boxes in shapes.items():
        for box in sorted(boxes):
            if (layer, box) not in lef_shapes:
                problems.append(f"GDS pin shape on {layer} at {[value * dbu for value in box]} is no LEF pin shape")

    # Each label lies on a shape of the LEF pin of its name, and each pin has one
    labelled = set()
    for layer, text, x, y in labels:
        if any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
               for shape_layer, box in pin_boxes.get(text, [])):
            labelled.add(text)
        else:
            problems.append(f"GDS label {text} on {layer} at {x * dbu:.3f} {y * dbu:.3f} is on no LEF pin of that name")
    for name in sorted(set(lef["pins"]) - labelled):
        problems.append(f"{name}: no GDS label on its shapes")
    signal_count = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    pin_layers = sorted({layer for boxes in pin_boxes.values() for layer, _ in boxes})
    report.result("pins", problems, f"{signal_count} signal and {len(lef['pins']) - signal_count} supply pins "
                  f"on {', '.join(pin_layers)}, {len(labels)} GDS labels")

    # Obstructions on every routing layer that the layout uses
    problems = []
    used = []
    for layer in shapes:
        drawing = index(f"{layer}.drawing")
        if drawing is None or top.bbox(drawing).empty():
            continue
        used.append(layer)
        extent = top.bbox(drawing)
        rects = lef["obstructions"].get(layer, [])
        if not rects:
            problems.append(f"{layer}: used in the GDS, no obstruction in the LEF")
            continue
        rects = rects + [tuple(rect[1:]) for pin in lef["pins"].values() for rect in pin["rects"] if rect[0] == layer]
        cover = to_box(min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                       max(rect[2] for rect in rects), max(rect[3] for rect in rects))
        if extent.left < cover[0] or extent.bottom < cover[1] or extent.right > cover[2] or extent.top > cover[3]:
            problems.append(f"{layer}: GDS shapes reach {extent.to_dtype(dbu)}, beyond its obstructions and pins")
    report.result("obstructions", problems, f"{', '.join(used)} covered")

    # Netlist ports against the LEF pins
    problems = []
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for file_name, expected in ((f"{DESIGN}.v", signals), (f"{DESIGN}_pwr.v", {**signals, **supplies})):
        ports = read_ports(os.path.join(views, file_name))
        for name in sorted(set(expected) - set(ports)):
            problems.append(f"{file_name}: no port for LEF pin {name}")
        for name in sorted(set(ports) - set(expected)):
            problems.append(f"{file_name}: port {name} has no LEF pin")
        for name in sorted(set(ports) & set(expected)):
            if ports[name].upper() != (expected[name] or "").upper():
                problems.append(f"{file_name}: {name} is {ports[name]}, {expected[name]} in the LEF")
    report.result("netlist ports", problems, f"{len(signals)} ports, {len(supplies)} more with supplies")


def check_constraints(report, views, outcomes):
    for mode in [mode for mode in MODES if f"constraints_{mode}" in outcomes]:
        path = os.path.join(views, f"{DESIGN}_{mode}.sdc")
        text = open(path).read()
        returncode, log = outcomes[f"constraints_{mode}"]
        problems = sta_problems(returncode, log)
        for line in text.splitlines():
            if re.match(r"\s*source\b", line) or re.search(r"(^|[\s{\"])/(opt|work|var|home|tmp|usr)/", line):
                problems.append(f"depends on this machine: {line.strip()[:80]}")
        if "constraints end" not in log:
            problems.append("plain OpenSTA did not finish reading it")
        clocks = re.search(r"^clocks (\d+)", log, re.M)
        if not clocks or int(clocks.group(1)) == 0:
            problems.append("no clock defined")
        slacks = re.findall(r"^worst (setup|hold) slack (\S+)", log, re.M)
        summary = f"read in plain OpenSTA, clocks {clocks.group(1) if clocks else 0}, " + \
            ", ".join(f"{check} {value} ns" for check, value in slacks)
        report.result(f"{mode} constraints", problems, summary + " at ss_100C_1v60")


def check_model(report, views, corner, outcomes, figures_path):
    problems = sta_problems(*outcomes[f"figures_{corner}"])
    if problems:
        report.result(f"timing model {corner}", problems, "flat timing did not run")
        return

    # The SPEF annotates each net that it has in full
    log = outcomes[f"figures_{corner}"][1]
    annotation = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated drivers", log, re.S)
    if not annotation or int(annotation.group(2)):
        report.result(f"parasitics {corner}", [annotation.group(0) if annotation else "no annotation report"], "")
    else:
        report.result(f"parasitics {corner}", [], f"no net partly annotated, {annotation.group(1)} drivers without wires")
    _, port_clocks, loads = sdc_facts(os.path.join(views, f"{DESIGN}_func.sdc"))
    library = read_liberty(os.path.join(views, f"{DESIGN}_{corner}.lib"))
    arcs, pins, unread = model_arcs(library, loads, port_clocks)
    flat = read_figures(figures_path)
    problems = [f"arc not compared: {item}" for item in unread]

    # Pins against the netlist's ports with supplies, and bound in OpenSTA
    ports = read_ports(os.path.join(views, f"{DESIGN}_pwr.v"))
    for name in sorted(set(ports) | set(pins)):
        if name not in pins:
            problems.append(f"{name}: no model pin")
        elif name not in ports:
            problems.append(f"{name}: model pin without a netlist port")
        elif ports[name] != "inout" and (pins[name] or "").lower() != ports[name]:
            problems.append(f"{name}: {pins[name]} in the model, {ports[name]} in the netlist")
    returncode, log = outcomes[f"bind_{corner}"]
    binding = sta_problems(returncode, log)
    bound = re.search(r"^model ports (\d+)", log, re.M)
    if binding or not bound or int(bound.group(1)) != len(ports):
        problems.append(f"the model does not bind in OpenSTA: {(binding or ['no port count'])[0]}")

    # Figures within the tolerance
    worst = {}
    for key in sorted(set(arcs) | set(flat)):
        label = f"{key[0]} {key[1]} to {key[2]} {key[3]} edge, {key[4]}"
        if key not in flat:
            problems.append(f"{label}: {arcs[key]:.3f} ns in the model, no path in flat timing")
            continue
        if key not in arcs:
            problems.append(f"{label}: {flat[key][0]:.3f} ns in flat timing, no arc in the model")
            continue
        difference = arcs[key] - flat[key][0]
        if abs(difference) > abs(worst.get(key[0], 0.0)):
            worst[key[0]] = difference
        if abs(difference) > TOLERANCE_NS[key[0]]:
            problems.append(f"{label}: model {arcs[key]:.4f} ns, flat {flat[key][0]:.4f} ns")
    summary = ", ".join(f"{sum(1 for key in arcs if key[0] == check)} {check} arcs, worst "
                        f"{worst.get(check, 0.0) * 1000:+.1f} ps against {limit * 1000:.0f}"
                        for check, limit in TOLERANCE_NS.items())
    estimates = sorted({key[1] for key in set(arcs) & set(flat) if flat[key][1]})
    if estimates:
        summary += f"; estimates, resting on an SRAM view: {', '.join(compress(estimates))}"
    else:
        summary += "; no figure rests on an SRAM view"
    report.result(f"timing model {corner}", problems, f"{len(pins)} pins bound, {summary}")


# Bus bits as one name with their range, srv_in_data[0:63]
def compress(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    return [base if indices == [None] else f"{base}[{min(indices)}:{max(indices)}]"
            for base, indices in sorted(groups.items())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "handoff_check"))
    parser.add_argument("--case", nargs=2, metavar=("SED_SCRIPT", "VIEW"),
                        help="check a copy of the views in which VIEW is edited by SED_SCRIPT")
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pwr.v"] + \
        [f"{DESIGN}_{mode}.sdc" for mode in MODES] + \
        [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    missing = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
    if missing:
        print(f"FAIL views: missing {', '.join(missing)}")
        print("handoff_check: FAIL")
        return 1

    # Views each check reads
    reads = {"layout": {f"{DESIGN}.lef", f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}_pwr.v"}}
    for mode in MODES:
        reads[f"constraints_{mode}"] = {f"{DESIGN}.v", f"{DESIGN}_ss_100C_1v60.spef", f"{DESIGN}_{mode}.sdc"}
    for corner in CORNERS:
        reads[f"figures_{corner}"] = {f"{DESIGN}.v", f"{DESIGN}_pwr.v", f"{DESIGN}_{corner}.spef",
                                      f"{DESIGN}_func.sdc", f"{DESIGN}_{corner}.lib"}
    selected = list(reads)
    if arguments.case:
        script, view = arguments.case
        if view not in expected:
            parser.error(f"{view} is no hand-off view")
        edited = os.path.join(work, "views")
        os.makedirs(edited)
        for name in expected:
            if name != view:
                os.symlink(os.path.join(views, name), os.path.join(edited, name))
        with open(os.path.join(edited, view), "w") as output:
            subprocess.run(["sed", "-f", os.path.abspath(script), os.path.join(views, view)], stdout=output, check=True)
        if open(os.path.join(edited, view), "rb").read() == open(os.path.join(views, view), "rb").read():
            print(f"case {os.path.basename(script)} leaves {view} as it was")
            return 2
        views = edited
        selected = [check for check in reads if view in reads[check]]
        print(f"case {os.path.basename(script)} on {view}: {', '.join(selected)}")

    # Plain OpenSTA sessions, two at a time
    sessions = [("constraints", "ss_100C_1v60", check[len("constraints_"):]) for check in selected
                if check.startswith("constraints_")]
    for check in selected:
        if check.startswith("figures_"):
            sessions += [("figures", check[len("figures_"):], None), ("bind", check[len("figures_"):], None)]
    write_context(os.path.join(views, f"{DESIGN}.v"), os.path.join(work, "context.v"))
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda session: run_sta(work, views, *session), sessions))
    outcomes = {name: (returncode, log) for name, returncode, log in results}

    # A view that can't be read fails its check
    report = Report()
    checks = []
    if "layout" in selected:
        checks.append(("layout", lambda: check_layout(report, views, platform)))
    if any(check.startswith("constraints_") for check in selected):
        checks.append(("constraints", lambda: check_constraints(report, views, outcomes)))
    for corner in CORNERS:
        if f"figures_{corner}" in selected:
            figures = os.path.join(work, f"figures_{corner}.tsv")
            checks.append((f"timing model {corner}",
                           lambda corner=corner, figures=figures: check_model(report, views, corner, outcomes, figures)))
    for name, check in checks:
        try:
            check()
        except (OSError, ValueError, KeyError, IndexError) as error:
            report.result(name, [f"{type(error).__name__}: {error}"], "could not be read")

    verdict = "PASS" if report.failures == 0 else f"FAIL, {report.failures} of the checks above"
    print(f"handoff_check: {verdict}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
