"""Copies a SPEF file without the nets listed in a file, one name a line.

The timing ECO reads the routed design's SPEF into each session; a net
that an earlier session rebuilt (new pins, a moved or resized cell) has
lost its wire, and its old parasitics would describe a wire that is gone.
Dropping its *D_NET section leaves the session's own estimate on it, and
each coupling of another net to a node of it becomes a capacitance to
ground, as the timer reduces every coupling anyway; else the timer warns
that the node's net or pin is not found and loses the capacitance.
Usage: spef_drop_nets.py IN.spef NETS OUT.spef; prints how many sections
were dropped and kept, and fails if it keeps none.
"""
import os
import sys


def unescape(name):
    out = []
    i = 0
    while i < len(name):
        if name[i] == "\\" and i + 1 < len(name):
            i += 1
        out.append(name[i])
        i += 1
    return "".join(out)


def read_map(spef_in, drop_names):
    """Name map keys of the listed nets, and every node of their sections."""
    drop_keys = set()
    nodes = set()
    found = 0
    with open(spef_in) as src:
        in_map = False
        skipping = False
        section = None
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    if unescape(parts[1].strip()) in drop_names:
                        drop_keys.add(parts[0])
                    continue
                if line.startswith("*"):
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = key in drop_keys or unescape(key) in drop_names
                found += skipping
                section = None
                continue
            if not skipping:
                continue
            if line.startswith("*END"):
                skipping = False
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
            elif section == "*CONN":
                parts = line.split()
                if len(parts) >= 2:
                    nodes.add(parts[1])
            elif section == "*RES":
                nodes.update(line.split()[1:3])
            elif section == "*CAP":
                # A grounded capacitance names a node of this net; a
                # coupling names one of another net too
                parts = line.split()
                if len(parts) == 3:
                    nodes.add(parts[1])
    return drop_keys, nodes, found


def main():
    spef_in, nets_file, spef_out = sys.argv[1:4]
    with open(nets_file) as f:
        # Names as the database gives them, with escapes, as the SPEF has
        drop_names = {unescape(line.strip()) for line in f if line.strip()}
    drop_keys, drop_nodes, found = read_map(spef_in, drop_names)

    def dropped_node(node):
        if node in drop_nodes:
            return True
        net = node.rsplit(":", 1)[0]
        return net in drop_keys or unescape(net) in drop_names

    dropped = kept = grounded = 0
    skipping = False
    section = None
    with open(spef_in) as src, open(spef_out + ".tmp", "w") as dst:
        for line in src:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if key in drop_keys or unescape(key) in drop_names:
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
                section = None
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
            elif section == "*CAP":
                parts = line.split()
                if len(parts) == 4:
                    other = [node for node in parts[1:3] if dropped_node(node)]
                    if other:
                        keep = [node for node in parts[1:3] if node not in other] or parts[1:2]
                        line = f"{parts[0]} {keep[0]} {parts[3]}\n"
                        grounded += 1
            dst.write(line)
    # Nets that an earlier session created are not in the file at all
    print(f"{spef_in}: {dropped} nets dropped, {kept} kept, {grounded} couplings to them grounded, "
          f"{len(drop_names) - found} listed nets not in the file")
    if kept == 0:
        sys.exit("no net section read")
    os.replace(spef_out + ".tmp", spef_out)


if __name__ == "__main__":
    main()
