#!/usr/bin/env python3
"""Registers that the uplink reset ports clear, and where they reach the core clock."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UPLINK_RESETS = ["rst_up0_rx_n", "rst_up1_rx_n", "rst_up_tx_n"]
CORE_RESET = "rst_core_n"
CORE_CLOCK = "clk_core"
UPLINK_CLOCKS = ["clk_up0_rx", "clk_up1_rx", "clk_up_tx"]
SCAN_CLOCK = "clk_scan"

# Flop and latch cells that proc leaves, and their clear pins
FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr",
}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$_AND_", "$_OR_",
                 "$_XOR_", "$_XNOR_", "$_NOT_", "$_BUF_", "$_MUX_", "$_NAND_", "$_NOR_"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"reset_ports: FAIL, {message}")
    sys.exit(1)


def bit_list(connection):
    return [bit for bit in connection if isinstance(bit, int)]


# Netlist
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in bit_list(port["bits"]):
                    self.driver[bit] = ("port", name, 0)

        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {cell_name} of type {cell['type']} has no port directions")
            for pin, connection in cell["connections"].items():
                for index, bit in enumerate(connection):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))

        for net_name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = (net_name, index, len(net["bits"]))

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in FLOP_TYPES:
            return "flop"
        if cell_type in ("$memwr_v2", "$meminit_v2"):
            return "memory_write"
        if cell_type == "$memrd_v2":
            clocked = int(self.cells[cell_name]["parameters"]["CLK_ENABLE"], 2)
            return "memory_read_clocked" if clocked else "memory_read"
        if re.match(r"sky130_fd_sc_hd__sdlclkp_\d+$", cell_type):
            return "clock_gate"
        if re.match(r"sky130_fd_sc_hd__mux2_\d+$", cell_type):
            return "clock_mux"
        if cell_type.startswith("sky130_sram_"):
            return "macro"
        if cell_type.startswith("$"):
            return "logic"
        raise CheckError(f"cell {cell_name} of type {cell_type} is not known to this check")

    def clock_pins(self, cell_name):
        kind = self.kind(cell_name)
        cell_type = self.cells[cell_name]["type"]
        if kind == "flop":
            return ["EN"] if "latch" in cell_type else ["CLK"]
        if kind in ("memory_write", "memory_read_clocked"):
            return ["CLK"]
        if kind == "clock_gate":
            return ["CLK"]
        if kind == "macro":
            return ["clk0", "clk1"]
        return []

    # Outputs of a logic cell that one input bit can change
    def logic_fanout(self, cell_name, pin, index):
        cell = self.cells[cell_name]
        cell_type = cell["type"]
        outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
        if cell_type in BITWISE_TYPES and len(outputs) == 1:
            out = cell["connections"][outputs[0]]
            return [out[index]] if index < len(out) else []
        if cell_type in ("$mux", "$bwmux") and pin in ("A", "B"):
            return [cell["connections"]["Y"][index]]
        if cell_type == "$pmux" and pin in ("A", "B"):
            width = len(cell["connections"]["Y"])
            return [cell["connections"]["Y"][index % width]]
        bits = []
        for p in outputs:
            bits.extend(cell["connections"][p])
        return bits

    def register_name(self, cell_name, index):
        cell = self.cells[cell_name]
        q = cell["connections"]["Q"][index]
        if cell_name.startswith("$driver$"):
            base = cell_name[len("$driver$"):]
            width = len(cell["connections"]["Q"])
            named = self.names.get(q)
            if named and named[0] == base:
                index, width = named[1], named[2]
            return base, (index if width > 1 else None)
        named = self.names.get(q)
        if named:
            return named[0], (named[1] if named[2] > 1 else None)
        return cell_name, (index if len(cell["connections"]["Q"]) > 1 else None)


# Clock root of a clock pin, back through clock gates and muxes
def clock_roots(netlist, bit, cache):
    if bit in cache:
        return cache[bit]
    cache[bit] = set()
    roots = set()
    source = netlist.driver.get(bit)
    if source is None:
        roots.add("undriven")
    elif source[0] == "port":
        roots.add(source[1])
    else:
        cell_name = source[1]
        cell = netlist.cells[cell_name]
        kind = netlist.kind(cell_name)
        if kind == "clock_gate":
            follow = ["CLK"]
        elif kind == "clock_mux":
            follow = ["A0", "A1"]
        elif cell["type"] in ("$mux", "$_MUX_"):
            follow = ["A", "B"]
        elif kind == "logic":
            follow = [p for p, d in cell["port_directions"].items() if d == "input"]
        else:
            roots.add(f"register {cell_name}")
            follow = []
        for pin_name in follow:
            for upstream in bit_list(cell["connections"].get(pin_name, [])):
                roots |= clock_roots(netlist, upstream, cache)
    cache[bit] = roots
    return roots


def domain_of(netlist, cell_name, cache):
    roots = set()
    for pin in netlist.clock_pins(cell_name):
        for bit in bit_list(netlist.cells[cell_name]["connections"].get(pin, [])):
            roots |= clock_roots(netlist, bit, cache)
    if len(roots) > 1:
        roots.discard(SCAN_CLOCK)
    if len(roots) != 1:
        return "unknown (" + ", ".join(sorted(roots)) + ")"
    return roots.pop()


# Registers whose asynchronous clear a port reaches through logic, and
# through the clear of another register, whose output follows its clear
def clear_reach(netlist, port):
    start = bit_list(netlist.ports[port]["bits"])
    cleared = {}
    queue = deque((bit, None) for bit in start)
    seen = set(start)
    while queue:
        bit, through = queue.popleft()
        for cell_name, pin, index in netlist.loads.get(bit, []):
            kind = netlist.kind(cell_name)
            cell = netlist.cells[cell_name]
            if kind == "logic" or kind == "clock_mux":
                for out in netlist.logic_fanout(cell_name, pin, index):
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        queue.append((out, through))
            elif kind == "flop" and pin in ASYNC_PINS:
                width = len(cell["connections"]["Q"])
                indices = range(width) if len(cell["connections"][pin]) == 1 else [index]
                for i in indices:
                    key = (cell_name, i)
                    if key in cleared:
                        continue
                    cleared[key] = through
                    q = cell["connections"]["Q"][i]
                    if isinstance(q, int) and q not in seen:
                        seen.add(q)
                        queue.append((q, through or key))
    return cleared


# Sequential inputs that a set of bits reaches through logic alone
def data_reach(netlist, start):
    sinks = set()
    queue = deque(start)
    seen = set(start)
    while queue:
        bit = queue.popleft()
        for cell_name, pin, index in netlist.loads.get(bit, []):
            kind = netlist.kind(cell_name)
            if kind in ("logic", "clock_mux") or (kind == "memory_read" and pin == "ADDR"):
                for out in netlist.logic_fanout(cell_name, pin, index):
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        queue.append(out)
            else:
                sinks.add((cell_name, pin, index))
    return sinks


# Ports whose assertion reaches a register's clear, through logic and other clears
def reset_ports_of(netlist, cell_name, index, cache):
    cell = netlist.cells[cell_name]
    start = []
    for pin in ASYNC_PINS & set(cell["connections"]):
        connection = cell["connections"][pin]
        start.extend(bit_list([connection[0]] if len(connection) == 1 else [connection[index]]))
    ports = set()
    queue = deque(start)
    seen = set(start)
    while queue:
        bit = queue.popleft()
        if bit in cache:
            ports |= cache[bit]
            continue
        source = netlist.driver.get(bit)
        if source is None:
            continue
        if source[0] == "port":
            ports.add(source[1])
            continue
        upstream_cell = netlist.cells[source[1]]
        kind = netlist.kind(source[1])
        if kind == "logic":
            pins = [p for p, d in upstream_cell["port_directions"].items() if d == "input"]
        elif kind == "flop":
            pins = [p for p in ASYNC_PINS if p in upstream_cell["connections"]]
        else:
            pins = []
        for pin in pins:
            for upstream in bit_list(upstream_cell["connections"][pin]):
                if upstream not in seen:
                    seen.add(upstream)
                    queue.append(upstream)
    return ports


# A synchronizer's first flop: a plain flop whose output goes straight into
# flops of its own clock and nowhere else
def is_first_flop(netlist, cell_name, pin, index, domains, clock_cache):
    cell = netlist.cells[cell_name]
    if netlist.kind(cell_name) != "flop" or pin != "D":
        return False
    if cell["type"] not in ("$dff", "$adff", "$aldff"):
        return False
    q = cell["connections"]["Q"][index]
    loads = netlist.loads.get(q, [])
    if not loads:
        return False
    own = domains.setdefault(cell_name, domain_of(netlist, cell_name, clock_cache))
    for load_cell, load_pin, _ in loads:
        if netlist.kind(load_cell) != "flop" or load_pin != "D":
            return False
        if domains.setdefault(load_cell, domain_of(netlist, load_cell, clock_cache)) != own:
            return False
    return True


# Bits of one register, written as ranges
def bit_ranges(indices):
    indices = sorted(i for i in indices if i is not None)
    if not indices:
        return ""
    parts = []
    start = previous = indices[0]
    for i in indices[1:] + [None]:
        if i is not None and i == previous + 1:
            previous = i
            continue
        parts.append(f"{previous}:{start}" if previous != start else f"{start}")
        if i is not None:
            start = previous = i
    return "[" + ",".join(reversed(parts)) + "]"


def split_instance(name):
    if "." in name:
        instance, register = name.rsplit(".", 1)
        return instance, register
    return "(top)", name


def group_registers(netlist, keys):
    registers = defaultdict(set)
    for cell_name, index in keys:
        name, bit = netlist.register_name(cell_name, index)
        registers[name].add(bit)
    by_instance = defaultdict(list)
    for name in sorted(registers):
        instance, register = split_instance(name)
        by_instance[instance].append(register + bit_ranges(registers[name]))
    return by_instance


def print_table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = "  ".join(f"{{:<{w}}}" for w in widths)
    print(line.format(*header).rstrip())
    print(line.format(*["-" * w for w in widths]).rstrip())
    for row in rows:
        print(line.format(*row).rstrip())


# RTL and netlist
def prepare_rtl(args, design):
    rtl_dir = os.path.join(ROOT, "rtl")
    if args.case:
        case_file = args.case if os.path.isabs(args.case) else os.path.join(ROOT, args.case)
        if not os.path.isfile(case_file):
            raise CheckError(f"case {case_file} not found")
        name = os.path.splitext(os.path.basename(case_file))[0]
        work = os.path.join(args.work, name)
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(rtl_dir, os.path.join(work, "rtl"))
        with open(case_file) as patch_input:
            result = subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=patch_input,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"case {case_file} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        rtl_dir = os.path.join(work, "rtl")
    else:
        work = os.path.join(args.work, "rtl_as_is")
        os.makedirs(work, exist_ok=True)
    files = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            files.append(os.path.join(rtl_dir, path[len("rtl/"):]))
        else:
            files.append(os.path.join(ROOT, path))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"RTL file {path} not found")
    return work, files


def read_netlist(work, files, design):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")
    macros = [os.path.join(pdk, f"sky130A/libs.ref/sky130_sram_macros/lib/{macro}_TT_1p8V_25C.lib")
              for macro in design["macros"]]
    for path in [cells] + macros:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")

    # Cells and macros are black boxes with their pin directions
    netlist_file = os.path.join(work, "reset_ports.json")
    commands = [
        f"read_verilog -lib {cells}",
        *[f"read_liberty -lib {macro}" for macro in macros],
        "read_slang " + " ".join(files),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"select {design['top']}",
        f"write_json -selected {netlist_file}",
    ]
    log_file = os.path.join(work, "yosys.log")
    if os.path.exists(netlist_file):
        os.remove(netlist_file)
    with open(log_file, "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", log_file, "-p", "; ".join(commands)],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist_file):
        with open(log_file) as log:
            lines = [line.strip() for line in log]
        errors = [line for line in lines if ": error:" in line] + [line for line in lines if "ERROR" in line]
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise CheckError(f"yosys did not read the RTL ({detail}), see {log_file}")
    with open(netlist_file) as netlist_input:
        modules = json.load(netlist_input)["modules"]
    if design["top"] not in modules:
        raise CheckError(f"module {design['top']} not in {netlist_file}")
    return Netlist(modules[design["top"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="patch applied to a copy of the RTL first")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/reset_ports"))
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    try:
        with open(os.path.join(ROOT, "design.json")) as design_input:
            design = json.load(design_input)
        work, files = prepare_rtl(args, design)
        netlist = read_netlist(work, files, design)
        for port in UPLINK_RESETS + [CORE_RESET, CORE_CLOCK] + UPLINK_CLOCKS:
            if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
                raise CheckError(f"input port {port} not found")

        clock_cache = {}
        domains = {}

        def domain(cell_name):
            if cell_name not in domains:
                domains[cell_name] = domain_of(netlist, cell_name, clock_cache)
            return domains[cell_name]

        # Registers each uplink reset port clears
        cleared = {}
        for port in UPLINK_RESETS:
            for key, through in clear_reach(netlist, port).items():
                entry = cleared.setdefault(key, {"ports": set(), "through": set()})
                entry["ports"].add(port)
                if through is not None:
                    entry["through"].add(netlist.register_name(*through)[0])
        if not cleared:
            raise CheckError("no register is cleared by an uplink reset port")

        # Sequential inputs that those registers, and the ports themselves,
        # reach through logic. Clear pins are left out, since clear_reach
        # has followed them already.
        reset_cache = {}
        sources = defaultdict(list)
        for key in cleared:
            sources[netlist.register_name(*key)[0]].append(key)
        for port in UPLINK_RESETS:
            sources[port] = []
        feeds = []
        crossings = set()
        other_crossings = set()
        for name, keys in sorted(sources.items()):
            if keys:
                source_domain = domain(keys[0][0])
                start = [netlist.cells[c]["connections"]["Q"][i] for c, i in keys]
            else:
                source_domain = "port"
                start = netlist.ports[name]["bits"]
            for sink_cell, pin, index in data_reach(netlist, bit_list(start)):
                if pin in ASYNC_PINS:
                    continue
                sink_domain = domain(sink_cell)
                first = is_first_flop(netlist, sink_cell, pin, index, domains, clock_cache)
                if netlist.kind(sink_cell) == "flop":
                    bit = index if len(netlist.cells[sink_cell]["connections"]["Q"]) > 1 else 0
                    sink_name, sink_bit = netlist.register_name(sink_cell, bit)
                else:
                    sink_name, sink_bit = f"{sink_cell} pin {pin}", None
                if sink_domain.startswith("unknown"):
                    raise CheckError(f"clock of {sink_name} traced to {sink_domain}")
                if sink_domain != CORE_CLOCK:
                    if sink_domain != source_domain and source_domain != CORE_CLOCK and not first:
                        other_crossings.add((name, source_domain, sink_name, sink_domain, pin))
                    continue
                if netlist.kind(sink_cell) == "flop":
                    resets = reset_ports_of(netlist, sink_cell, bit, reset_cache) - {"test_mode"}
                else:
                    resets = set()
                feeds.append((name, sink_name, sink_bit, first, tuple(sorted(resets))))
                if source_domain != CORE_CLOCK and not first:
                    crossings.add((name, source_domain, sink_name, pin))
    except CheckError as error:
        fail(str(error))

    # Table of cleared registers, by instance
    rows = []
    groups = defaultdict(set)
    for key, entry in cleared.items():
        name = netlist.register_name(*key)[0]
        instance, _ = split_instance(name)
        path = "through " + ", ".join(sorted(entry["through"])) if entry["through"] else "direct"
        groups[(instance, domain(key[0]), ", ".join(sorted(entry["ports"])), path)].add(key)
    core_cleared = []
    unknown_clock = []
    direct_first = sorted(groups.items(), key=lambda item: (item[0][3] != "direct", item[0]))
    for (instance, clock, ports, path), keys in direct_first:
        registers = group_registers(netlist, keys)[instance]
        rows.append((instance, clock, ports, path, ", ".join(registers)))
        if clock == CORE_CLOCK:
            core_cleared.extend(sorted(keys))
        elif clock not in UPLINK_CLOCKS:
            unknown_clock.extend(sorted(keys))
    print("Registers cleared by an uplink reset port")
    print_table(("instance", "clock", "cleared by", "clear path", "registers"), rows)
    print()

    # Core registers that each of them, or a port, feeds through logic
    groups = defaultdict(lambda: (defaultdict(set), defaultdict(set)))
    for source, sink_name, sink_bit, first, resets in feeds:
        source_instance, source_register = split_instance(source) if source not in UPLINK_RESETS \
            else ("(port)", source)
        sink_instance, sink_register = split_instance(sink_name)
        sink_instance = re.sub(r"\[\d+\]", "[*]", sink_instance)
        key = (source_instance, sink_instance, resets, first)
        groups[key][0][source_register].add(None)
        groups[key][1][sink_register].add(sink_bit)
    rows = []
    for (source_instance, sink_instance, resets, first), (source_registers, sink_registers) in sorted(groups.items()):
        rows.append((source_instance, ", ".join(sorted(source_registers)), sink_instance,
                     ", ".join(resets) if resets else "none",
                     "first flop" if first else "logic",
                     ", ".join(r + bit_ranges(b) for r, b in sorted(sink_registers.items()))))
    print(f"Registers on {CORE_CLOCK} fed through logic by those registers or by a port")
    if rows:
        print_table(("source", "source registers", "core instance", "core cleared by",
                     "taken by", "core registers"), rows)
    else:
        print("none")
    print()
    for source, source_domain, sink, sink_domain, pin in sorted(other_crossings):
        print(f"note: {source} on {source_domain} feeds {sink} on {sink_domain} (pin {pin}) "
              f"other than through a synchronizer's first flop")

    # Verdict
    bits = len(cleared)
    problems = []
    if core_cleared:
        first = core_cleared[0]
        ports = ", ".join(sorted(cleared[first]["ports"]))
        problems.append(f"{len(core_cleared)} {CORE_CLOCK} register bits cleared by an uplink reset port "
                        f"(first {netlist.register_name(*first)[0]} by {ports})")
    if unknown_clock:
        name = netlist.register_name(*sorted(unknown_clock)[0])[0]
        problems.append(f"{len(unknown_clock)} register bits cleared by an uplink reset port on no uplink clock "
                        f"(first {name}, {domain(sorted(unknown_clock)[0][0])})")
    unsynchronized = sorted(crossings)
    if unsynchronized:
        source, source_domain, sink, pin = unsynchronized[0]
        problems.append(f"{len(unsynchronized)} paths into {CORE_CLOCK} registers other than a synchronizer's "
                        f"first flop (first {source} on {source_domain} to {sink} pin {pin})")
    if problems:
        print("reset_ports: FAIL, " + "; ".join(problems))
        sys.exit(1)
    crossing_count = len({(sink, bit) for _, sink, bit, first, _ in feeds if first})
    print(f"reset_ports: PASS, {bits} register bits cleared by {', '.join(UPLINK_RESETS)}, all on "
          f"{', '.join(UPLINK_CLOCKS)}; {crossing_count} register bits on {CORE_CLOCK} fed by them, "
          f"each the first flop of a synchronizer")


if __name__ == "__main__":
    main()
