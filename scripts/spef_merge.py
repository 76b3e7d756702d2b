#!/usr/bin/env python3
"""Joins a partition's SPEF into the chip's: spef_merge.py CHIP.spef PARTITION.spef INSTANCE OUT.spef"""
import re
import sys

MAPPED = re.compile(r"\*(\d+)")
SCALES = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.header = []
        self.ports = []
        self.nets = []
        self.names = {}
        self.settings = {}
        section = "header"
        net = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"name": self.expand(words[1]), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    net = None
                elif key == "*R_NET" or key == "*INDUC":
                    sys.exit(f"SPEF ERROR {path}: {key} is not handled")
                elif net is not None:
                    net[section].append([self.expand(word) if MAPPED.match(word) else word for word in words])
                elif section == "names":
                    self.names[key[1:]] = words[1]
                elif section == "ports" and (MAPPED.fullmatch(key) or not key.startswith("*")):
                    self.ports.append([self.expand(key)] + words[1:])
                else:
                    self.header.append(line)
                    if key.endswith("_UNIT") or key.endswith("DIVIDER") or key.endswith("DELIMITER"):
                        self.settings[key] = words[1:]
        if not self.nets:
            sys.exit(f"SPEF ERROR {path}: no nets")

    def expand(self, word):
        return MAPPED.sub(lambda match: self.names[match.group(1)], word)


def plain(name):
    return name.replace("\\", "")


def write_net(out, name, conn, cap, res):
    total = sum(float(row[-1]) for row in cap)
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    out.writelines(" ".join(row) + "\n" for row in conn)
    out.write("*CAP\n")
    out.writelines(f"{index} {' '.join(row[1:])}\n" for index, row in enumerate(cap, 1))
    out.write("*RES\n")
    out.writelines(f"{index} {' '.join(row[1:])}\n" for index, row in enumerate(res, 1))
    out.write("*END\n")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    chip_path, edi_path, instance, out_path = sys.argv[1:]
    chip = Spef(chip_path)
    edi = Spef(edi_path)

    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if key not in chip.settings or key not in edi.settings:
            sys.exit(f"SPEF ERROR no {key}")
    if chip.settings["*DELIMITER"] != [":"] or edi.settings["*DELIMITER"] != [":"] \
            or chip.settings["*BUS_DELIMITER"] != edi.settings["*BUS_DELIMITER"]:
        sys.exit("SPEF ERROR pin or bus delimiters differ from ':' and each other")

    # the partition's values in the chip's units
    factor = {}
    for key in ("*C_UNIT", "*R_UNIT"):
        try:
            chip_unit, edi_unit = (float(settings[key][0]) * SCALES[settings[key][1].upper()]
                                   for settings in (chip.settings, edi.settings))
        except (KeyError, IndexError, ValueError):
            sys.exit(f"SPEF ERROR {key} not read: {chip.settings.get(key)} and {edi.settings.get(key)}")
        factor[key] = edi_unit / chip_unit
    if factor["*C_UNIT"] != 1 or factor["*R_UNIT"] != 1:
        for net in edi.nets:
            for section, key in (("cap", "*C_UNIT"), ("res", "*R_UNIT")):
                for row in net[section]:
                    row[-1] = f"{float(row[-1]) * factor[key]:.6g}"

    # chip nets on the instance's pins, by port name
    pin_prefix = instance + ":"
    chip_net_of_port = {}
    for net in chip.nets:
        for row in net["conn"]:
            if row[0] == "*I" and row[1].startswith(pin_prefix):
                chip_net_of_port[plain(row[1][len(pin_prefix):])] = net

    # The merged file divides levels with '/'. The chip is flat, so its names hold no divider, and '/' in a
    # partition name is part of the name, so it is escaped, so that only the instance is a level. (With
    # sign-off's '|' the timer still took the partition's '/' as a level.)
    if any("|" in net["name"] for net in chip.nets) and chip.settings["*DIVIDER"][0] == "|":
        sys.exit("SPEF ERROR the chip's names hold its divider '|'")
    chip.header = ["*DIVIDER /\n" if line.split()[:1] == ["*DIVIDER"] else line for line in chip.header]
    divider = "/"

    def inner(node):
        name = node.replace("\\/", "/") if edi.settings["*DIVIDER"][0] == "/" else node
        return instance + divider + name.replace("/", "\\/")

    # partition nets, renamed under the instance or joined to the chip net on their port
    # OpenSTA keeps the parasitics of a net apart on each side of a hierarchical pin, and the driver then sees
    # neither side's wire, so a net that reaches a port is written as part of the chip net on that pin.
    joined = {}
    separate = []
    edi_ports = {plain(row[0]) for row in edi.ports}
    for net in edi.nets:
        ports = [row[1] for row in net["conn"] if row[0] == "*P"]
        if not ports:
            separate.append(net)
            continue
        outside = {id(chip_net_of_port[plain(port)]) for port in ports if plain(port) in chip_net_of_port}
        if not outside:
            separate.append(net)
        elif len(outside) == 1:
            joined.setdefault(outside.pop(), []).append((net, ports))
        else:
            sys.exit(f"SPEF ERROR partition net {net['name']} reaches {len(outside)} chip nets")

    unmatched = edi_ports - set(chip_net_of_port)
    if unmatched:
        print(f"SPEF note: {len(unmatched)} partition ports have no chip net (for example {sorted(unmatched)[0]})")

    # each joined port becomes an internal node of its chip net, numbered above the net's own nodes
    junction = {}
    for net in chip.nets:
        numbers = [int(word.rsplit(":", 1)[1]) for row in net["cap"] + net["res"] for word in row[1:-1]
                   if word.startswith(net["name"] + ":") and word.rsplit(":", 1)[1].isdigit()]
        next_number = max(numbers, default=0) + 1
        for _, ports in joined.get(id(net), []):
            for port in ports:
                junction[plain(port)] = f"{net['name']}:{next_number}"
                next_number += 1

    # Coupling capacitors name nodes of other nets, so every node is renamed the same way wherever it stands.
    def chip_node(word):
        if word.startswith(pin_prefix) and plain(word[len(pin_prefix):]) in junction:
            return junction[plain(word[len(pin_prefix):])]
        return word

    def edi_node(word):
        if plain(word) in junction:
            return junction[plain(word)]
        if plain(word) in edi_ports:
            return pin_prefix + word
        return inner(word)

    def rows(table, node):
        return [[row[0]] + [node(word) for word in row[1:-1]] + [row[-1]] for row in table]

    def pins(conn):
        return [[row[0], inner(row[1])] + row[2:] for row in conn if row[0] == "*I"]

    with open(out_path, "w") as out:
        out.writelines(chip.header)
        if chip.ports:
            out.write("\n*PORTS\n")
            out.writelines(" ".join(row) + "\n" for row in chip.ports)

        for net in chip.nets:
            conn = [row for row in net["conn"] if not (row[0] == "*I" and chip_node(row[1]) != row[1])]
            cap = rows(net["cap"], chip_node)
            res = rows(net["res"], chip_node)
            for part, _ in joined.get(id(net), []):
                conn += pins(part["conn"])
                cap += rows(part["cap"], edi_node)
                res += rows(part["res"], edi_node)
            write_net(out, net["name"], conn, cap, res)

        for net in separate:
            write_net(out, inner(net["name"]), pins(net["conn"]), rows(net["cap"], edi_node),
                      rows(net["res"], edi_node))

    print(f"SPEF merged {len(chip.nets)} chip nets and {len(edi.nets)} partition nets, "
          f"{sum(len(parts) for parts in joined.values())} of them joined at the partition's pins")


if __name__ == "__main__":
    main()
