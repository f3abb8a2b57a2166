#!/usr/bin/env python3
import argparse
import re
import sys

# OpenSTA keeps the parasitics of each level apart when a block's SPEF is read with -path,
# so a net that crosses a block's port is timed with one level's wires only, and the loads
# on the other side get no wire delay. This script writes the crossing nets again, each as
# one network of both levels joined at the block pin, under the top's name, which is the one
# that OpenSTA looks parasitics up by. Read after the levels' own SPEF files, it replaces
# their crossing nets.


class SpefError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = set()
        self.nets = {}
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = keyword
                elif keyword == "*D_NET":
                    if len(words) != 3:
                        raise SpefError(f"{self.path}:{number}: unread net header {line.strip()!r}")
                    name = self.name(words[1])
                    net = {"total": float(words[2]), "conn": [], "cap": [], "res": []}
                    self.nets[name] = net
                    section = "net"
                elif keyword == "*R_NET":
                    raise SpefError(f"{self.path}:{number}: reduced nets are not read")
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{self.path}:{number}: {keyword} outside a net")
                    section = keyword[1:].lower()
                elif keyword == "*INDUC":
                    raise SpefError(f"{self.path}:{number}: inductance is not read")
                elif keyword == "*END":
                    net = None
                    section = "between"
                elif section == "header" and keyword.startswith("*"):
                    self.header[keyword] = " ".join(words[1:])
                elif section == "names":
                    if len(words) != 2 or not keyword.startswith("*"):
                        raise SpefError(f"{self.path}:{number}: unread name map line {line.strip()!r}")
                    self.names[keyword] = words[1]
                elif section == "*PORTS":
                    self.ports.add(self.name(keyword))
                elif section == "conn":
                    if keyword not in ("*P", "*I") or len(words) < 3:
                        raise SpefError(f"{self.path}:{number}: unread connection {line.strip()!r}")
                    net["conn"].append((keyword, self.name(words[1]), words[2]))
                elif section == "cap":
                    if len(words) == 3:
                        net["cap"].append((self.name(words[1]), None, float(words[2])))
                    elif len(words) == 4:
                        net["cap"].append((self.name(words[1]), self.name(words[2]), float(words[3])))
                    else:
                        raise SpefError(f"{self.path}:{number}: unread capacitance {line.strip()!r}")
                elif section == "res":
                    if len(words) != 4:
                        raise SpefError(f"{self.path}:{number}: unread resistance {line.strip()!r}")
                    net["res"].append((self.name(words[1]), self.name(words[2]), float(words[3])))
                elif section in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    continue
                else:
                    raise SpefError(f"{self.path}:{number}: unread line {line.strip()!r}")

    def name(self, word):
        """A name with its mapped parts resolved."""
        if word.startswith("*"):
            base, delimiter, rest = word.partition(self.header.get("*DELIMITER", ":"))
            if base not in self.names:
                raise SpefError(f"{self.path}: {base} is not in the name map")
            return self.names[base] + delimiter + rest
        return word


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def unit(spef, key):
    """The size of a SPEF file's unit of capacitance or resistance, in farad or ohm."""
    words = spef.header.get(key, "").split()
    if len(words) != 2 or words[1].upper() not in UNITS:
        raise SpefError(f"{spef.path}: unread {key} {spef.header.get(key)!r}")
    return float(words[0]) * UNITS[words[1].upper()]


def instances_of(netlist, design):
    pattern = re.compile(rf"^\s*{re.escape(design)}\s+(\\\S+|\S+)\s*\(")
    found = []
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append(match.group(1).lstrip("\\"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the block's SPEF")
    parser.add_argument("--netlist", required=True, help="the top's netlist, for the block's instances")
    parser.add_argument("--design", required=True, help="the block's module")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        block = Spef(args.block)
    except (OSError, ValueError, SpefError) as error:
        print(f"FAIL {error}")
        return 1
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.header.get(key) != block.header.get(key):
            print(f"FAIL {key} is {top.header.get(key)!r} in {args.top} and {block.header.get(key)!r} in {args.block}")
            return 1
    try:
        scale = {"cap": unit(block, "*C_UNIT") / unit(top, "*C_UNIT"),
                 "res": unit(block, "*R_UNIT") / unit(top, "*R_UNIT")}
    except SpefError as error:
        print(f"FAIL {error}")
        return 1
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]
    instances = instances_of(args.netlist, args.design)
    if not instances:
        print(f"FAIL no instance of {args.design} in {args.netlist}")
        return 1

    # NETS OF BOTH LEVELS
    # A piece is a top net, or a block net in one instance. Pieces that meet at a block pin
    # join into one crossing net.
    block_ports = {}
    for name, net in block.nets.items():
        for kind, node, _ in net["conn"]:
            if kind == "*P":
                block_ports[node] = name
    parent = {}

    def find(piece):
        while parent.setdefault(piece, piece) != piece:
            parent[piece] = parent[parent[piece]]
            piece = parent[piece]
        return piece

    # A block port that reaches nothing inside has no net in the block's SPEF, and the top's
    # piece of its net stays as it is.
    instance_set = set(instances)
    open_ports = set()
    for name, net in top.nets.items():
        for kind, node, _ in net["conn"]:
            instance, _, pin = node.rpartition(delimiter)
            if kind == "*I" and instance in instance_set:
                if pin not in block_ports:
                    open_ports.add(pin)
                    continue
                parent[find(("top", name))] = find((instance, block_ports[pin]))
    if open_ports:
        print(f"block ports without a net inside: {' '.join(sorted(open_ports))}")
    groups = {}
    for piece in list(parent):
        groups.setdefault(find(piece), []).append(piece)

    # NODE NAMES
    # Block nodes take the instance's path, and a block port becomes the top's block pin.
    def rename(instance, node):
        if instance == "top":
            return node
        if node in block.ports or delimiter not in node:
            return f"{instance}{delimiter}{node}"
        return f"{instance}{divider}{node}"

    def spef_of(instance):
        return top if instance == "top" else block

    written = 0
    with open(args.output, "w") as output:
        output.write(f"*SPEF \"ieee 1481-1999\"\n*DESIGN \"{top.header.get('*DESIGN', '').strip(chr(34))}\"\n")
        output.write("*DATE \"none\"\n*VENDOR \"none\"\n*PROGRAM \"checks/flat_timing/stitch_spef.py\"\n*VERSION \"1.0\"\n")
        output.write(f"*DESIGN_FLOW {top.header.get('*DESIGN_FLOW', '')}\n")
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            if key in top.header:
                output.write(f"{key} {top.header[key]}\n")
        for pieces in sorted(groups.values()):
            if len(pieces) < 2:
                continue
            drivers = []
            for instance, name in pieces:
                for kind, node, direction in spef_of(instance).nets[name]["conn"]:
                    if (kind == "*I" and direction == "O" and not (instance == "top" and node.rpartition(delimiter)[0] in instance_set)) \
                            or (kind == "*P" and direction == "I" and instance == "top"):
                        drivers.append((instance, name))
            if len(set(drivers)) != 1:
                where = " ".join(f"{instance}:{name}" for instance, name in sorted(pieces))
                print(f"FAIL crossing net of {len(set(drivers))} drivers: {where}")
                return 1
            top_pieces = [name for instance, name in pieces if instance == "top"]
            if len(top_pieces) != 1:
                print(f"FAIL crossing net joins {len(top_pieces)} top nets: {' '.join(sorted(top_pieces))}")
                return 1
            net_name = top_pieces[0]
            total = 0.0
            conn, caps, resistors = [], [], []
            for instance, name in pieces:
                net = spef_of(instance).nets[name]
                cap_scale = 1.0 if instance == "top" else scale["cap"]
                res_scale = 1.0 if instance == "top" else scale["res"]
                total += net["total"] * cap_scale
                own_nodes = {node for _, node, _ in net["conn"]}
                for kind, node, direction in net["conn"]:
                    if instance != "top" and kind == "*P":
                        continue
                    if instance == "top" and kind == "*I" and node.rpartition(delimiter)[0] in instance_set:
                        continue
                    conn.append(f"{kind} {rename(instance, node)} {direction}")
                for first, second, value in net["cap"]:
                    # Coupling to another net is kept as capacitance to ground.
                    node = first
                    if second is not None and first not in own_nodes and not first.startswith(name + delimiter):
                        node = second
                    caps.append(f"{rename(instance, node)} {value * cap_scale:.6g}")
                for first, second, value in net["res"]:
                    resistors.append(f"{rename(instance, first)} {rename(instance, second)} {value * res_scale:.6g}")
            output.write(f"\n*D_NET {net_name} {total:.6g}\n*CONN\n")
            output.write("".join(f"{line}\n" for line in conn))
            output.write("*CAP\n")
            output.write("".join(f"{index} {line}\n" for index, line in enumerate(caps, 1)))
            output.write("*RES\n")
            output.write("".join(f"{index} {line}\n" for index, line in enumerate(resistors, 1)))
            output.write("*END\n")
            written += 1
    print(f"stitched {written} crossing nets of {len(instances)} instances of {args.design} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
