#!/usr/bin/env python3
"""DC electromigration check of a level's supply grid, on the currents that scripts/em_check.tcl wrote.

Exits 1 when an element is over its limit and 2 when the check cannot run.
"""
import argparse
import csv
import math
import os
import re
import sys
import traceback
from collections import defaultdict

# SG13G2 Process Specification Rev. 1.2, section 2.15, 11 years at 105 C (condition A.v), in mA:
# (current up to the narrow-line width, that width in um, current density in mA/um beyond it)
METALS = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.6, 0.3, 2.0),
    "Metal3": (0.6, 0.3, 2.0),
    "Metal4": (0.6, 0.3, 2.0),
    "Metal5": (0.6, 0.3, 2.0),
    "TopMetal1": (None, 0.0, 15.0),
    "TopMetal2": (None, 0.0, 16.0),
}
MIN_WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2}
CUTS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

SPEC_CELSIUS = 105.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333262e-5

EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
             "Node1 Y location", "Current"]
BUCKET = 20000
VIA_REACH = 10.0


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing input {path}")
    return path


def derating(celsius):
    """Black's equation at equal lifetime: J scales as exp(Ea / (n k T))."""
    kelvin, spec_kelvin = celsius + 273.15, SPEC_CELSIUS + 273.15
    return math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV) * (1.0 / kelvin - 1.0 / spec_kelvin))


def lef_densities(path):
    densities, layer = {}, None
    with open(need(path)) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            opener = re.match(r"^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)", line, re.IGNORECASE)
            if opener:
                layer = opener.group(2) if opener.group(1).upper() == "LAYER" else None
                continue
            found = re.match(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if layer and found:
                densities[layer] = float(found.group(1))
    return densities


def read_tsv(path):
    with open(need(path)) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# EM_LIMIT_SCALE, or EM_LIMIT_SCALE_<layer> for one layer, multiplies the limits: a limit set just below a
# measured share shows that the check fails.
def layer_scale(layer):
    value = os.environ.get(f"EM_LIMIT_SCALE_{layer}", os.environ.get("EM_LIMIT_SCALE", "1"))
    try:
        scale = float(value)
    except ValueError:
        raise CannotRun(f"limit scale for {layer} is not a number: {value}")
    if scale <= 0:
        raise CannotRun(f"limit scale for {layer} must be positive: {value}")
    return scale


def metal_limit(layer, width):
    narrow, narrow_width, density = METALS[layer]
    if narrow is None or width > narrow_width:
        return density * width
    # A line below the kit's minimum width is taken as carrying its share of the narrow-line current.
    return narrow * min(1.0, width / MIN_WIDTH[layer])


class Index:
    def __init__(self):
        self.items = []
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload):
        number = len(self.items)
        self.items.append((box, payload))
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(layer, bx, by)].append(number)

    def near(self, layer, x, y):
        return [self.items[number] for number in self.buckets.get((layer, x // BUCKET, y // BUCKET), ())]

    def within(self, layer, box):
        numbers = set()
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                numbers.update(self.buckets.get((layer, bx, by), ()))
        return [self.items[number][0] for number in sorted(numbers)
                if self.items[number][0][0] <= box[2] + 1 and self.items[number][0][2] >= box[0] - 1
                and self.items[number][0][1] <= box[3] + 1 and self.items[number][0][3] >= box[1] - 1]

    def around(self, layer, x, y):
        numbers = set()
        for bx in range(x // BUCKET - 1, x // BUCKET + 2):
            for by in range(y // BUCKET - 1, y // BUCKET + 2):
                numbers.update(self.buckets.get((layer, bx, by), ()))
        return [self.items[number] for number in sorted(numbers)]


def inside(box, x, y, slack=1):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def widest_chain(boxes, starts, end, across):
    """Widest path, across the current, through touching shapes from a start shape to one that holds the end."""
    best = {box: across(box) for box in starts}
    waiting = list(best)
    while waiting:
        waiting.sort(key=lambda box: best[box])
        box = waiting.pop()
        for other in boxes:
            overlap = (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))
            if overlap[0] > overlap[2] or overlap[1] > overlap[3]:
                continue
            width = min(best[box], across(overlap), across(other))
            if width > best.get(other, 0):
                best[other] = width
                waiting.append(other)
    return max([width for box, width in best.items() if inside(box, *end)] + [0])


def distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


def read_shapes(path):
    metals, vias, dbu, feeds = Index(), Index(), None, 0
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("# dbu"):
                dbu = int(fields[0].split()[2])
                continue
            try:
                box = tuple(int(value) for value in fields[2:6])
                if fields[0] in ("wire", "pin", "feed"):
                    metals.add(fields[1], box, (fields[0], fields[6]))
                    feeds += fields[0] == "feed"
                elif fields[0] == "via":
                    vias.add(fields[1], box, (int(fields[6]), int(fields[7]), int(fields[8]), fields[9]))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                raise CannotRun(f"{path}:{number}: unread line: {line.strip()}")
    if dbu is None:
        raise CannotRun(f"{path}: no database units")
    if not metals.items:
        raise CannotRun(f"{path}: no shapes")
    if feeds == 0:
        raise CannotRun(f"{path}: no feed point")
    return metals, vias, dbu


NODE = re.compile(r"^Node_(\w+?)_(-?\d+)_(-?\d+)$")


def read_netlist(path):
    """Resistors between grid nodes, by (layer, x, y, layer, x, y) in database units."""
    ohms, network = {}, False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("* Resistive network"):
                network = True
            elif line.startswith("* Sinks"):
                break
            elif network and line.startswith("R"):
                fields = line.split()
                first, second = NODE.match(fields[1]), NODE.match(fields[2])
                if first and second and fields[3].startswith("R="):
                    ohms[(first.group(1), int(first.group(2)), int(first.group(3)),
                          second.group(1), int(second.group(2)), int(second.group(3)))] = float(fields[3][2:])
    if not network or not ohms:
        raise CannotRun(f"{path}: no resistive network")
    return ohms


def read_log(path, net):
    """The solver's own total power and worst drop for the net."""
    text = open(need(path)).read()
    if "EM GRID DONE" not in text or "EM ERROR" in text:
        raise CannotRun(f"{path}: the grid analysis did not finish")
    blocks = re.findall(r"IR report #+\s*\nNet\s*:\s*(\S+)\s*\nCorner\s*:\s*(\S+)\s*\nTotal power\s*:\s*(\S+) W"
                        r"(?:.*\n)*?Worstcase IR drop\s*:\s*(\S+) V", text)
    for name, corner, watts, drop in blocks:
        if name == net:
            return corner, float(watts), float(drop)
    raise CannotRun(f"{path}: no grid report for {net}")


def check_net(out, net, layers, order, scales, derate, densities):
    metals, vias, dbu = read_shapes(os.path.join(out, f"{net}.shapes.tsv"))
    ohms = read_netlist(os.path.join(out, f"{net}.sp"))
    solver_widths = {"compared": 0, "narrower": 0, "wider": 0, "first": None}
    worst, counts, arrays = {}, defaultdict(int), {}
    unmatched = []
    path = need(os.path.join(out, f"{net}.em.csv"))
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != EM_HEADER:
            raise CannotRun(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            try:
                first, x0, y0, second, x1, y1, amps = row
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                milliamps = abs(float(amps)) * 1e3
            except ValueError:
                raise CannotRun(f"{path}:{number}: unread line: {','.join(row)}")
            if first not in order or second not in order:
                raise CannotRun(f"{path}:{number}: unknown layer in {','.join(row)}")
            resistance = ohms.get((first, x0, y0, second, x1, y1))
            if resistance is None or resistance <= 0:
                unmatched.append(f"{path}:{number}: not in the netlist: {','.join(row)}")
                continue
            if first == second:
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                across = (lambda box: box[3] - box[1]) if horizontal else (lambda box: box[2] - box[0])
                starts = [box for box, payload in metals.near(first, x0, y0) if inside(box, x0, y0)]
                widths = [across(box) for box in starts if inside(box, x1, y1)]
                if not widths:
                    # The solver also joins nodes in different shapes that touch: the pin fingers of cells on
                    # either side of a rail (overlapping by a few nanometres, while the current really passes
                    # through the rail), or the pad ring's cells. The conductor is then the widest chain of
                    # touching shapes between the nodes.
                    span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    link = widest_chain(metals.within(first, span), starts, (x1, y1), across)
                    if link > 0:
                        widths.append(link)
                if not widths:
                    unmatched.append(f"{path}:{number}: {','.join(row)}")
                    continue
                width = max(widths) / dbu
                length = math.hypot(x1 - x0, y1 - y0) / dbu
                if length > 0:
                    solved = float(layers[first]["kit_ohms"]) * length / resistance
                    solver_widths["compared"] += 1
                    if width < 0.99 * solved:
                        solver_widths["narrower"] += 1
                    elif width > 1.01 * solved:
                        solver_widths["wider"] += 1
                        solver_widths["first"] = solver_widths["first"] or \
                            f"{','.join(row)}: {width:g} um here, {solved:.4g} um in the solver"
                if first not in METALS:
                    raise CannotRun(f"{path}:{number}: no limit for layer {first}")
                limit = metal_limit(first, width) * derate * scales[first]
                share = milliamps / limit
                counts[first] += 1
                if first not in worst or share > worst[first]["share"]:
                    worst[first] = {"layer": first, "share": share, "milliamps": milliamps, "size": f"{width:g} um",
                                    "limit": limit, "where": (x0, y0, x1, y1), "lef_limit": None}
                continue
            low, high = sorted((first, second), key=order.index)
            between = order[order.index(low) + 1:order.index(high)]
            if len(between) != 1 or layers[between[0]]["type"] != "CUT":
                raise CannotRun(f"{path}:{number}: layers {low} and {high} are not joined by one cut layer")
            cut = between[0]
            (lx, ly), (hx, hy) = ((x0, y0), (x1, y1)) if first == low else ((x1, y1), (x0, y0))
            # The solver ties a via array to the nearest nodes of the wires on either side, which on a strap
            # with few nodes lie some microns outside it.
            # An array that holds a node comes first, the lower one before the upper one.
            candidates = [((not (inside(box, lx, ly) and inside(box, hx, hy)), not inside(box, lx, ly),
                            not inside(box, hx, hy), distance(box, lx, ly) + distance(box, hx, hy)), box, payload)
                          for box, payload in vias.around(cut, lx, ly)]
            candidates = [item for item in candidates if item[0][3] <= VIA_REACH * dbu]
            if not candidates:
                unmatched.append(f"{path}:{number}: {','.join(row)}")
                continue
            _, box, payload = min(candidates, key=lambda item: item[0])
            share_of_cuts = float(layers[cut]["kit_ohms"]) / resistance
            if abs(share_of_cuts - round(share_of_cuts)) > 0.01 or round(share_of_cuts) < 1:
                raise CannotRun(f"{path}:{number}: {resistance:g} ohm is no whole number of {cut} cuts")
            array = arrays.setdefault((cut, box), {"cuts": payload[0], "cut_size": payload[1:3], "name": payload[3],
                                                   "resistors": 0, "solved_cuts": 0, "total": 0.0, "per_cut": 0.0})
            array["resistors"] += 1
            array["solved_cuts"] += round(share_of_cuts)
            array["total"] += milliamps
            array["per_cut"] = max(array["per_cut"], milliamps / round(share_of_cuts))
            counts[cut] += 1
    if unmatched:
        raise CannotRun(f"{net}: {len(unmatched)} segments match no shape of the net, first: "
                        + "; ".join(unmatched[:5]))
    if not counts:
        raise CannotRun(f"{net}: no segments")

    # The solver splits an array over the node pairs on either side, and each resistor stands for the cuts
    # nearest its pair (its value is the cut resistance over their count); they must add up to the array.
    split = [f"{array['name']} at {box}: {array['solved_cuts']} of {array['cuts']} cuts"
             for (cut, box), array in arrays.items() if array["solved_cuts"] != array["cuts"]]
    if split:
        raise CannotRun(f"{net}: {len(split)} via arrays whose resistors do not add up to their cuts, first: "
                        + "; ".join(split[:3]))
    lef_worst, cut_sizes = {}, {}
    for (cut, box), array in arrays.items():
        per_cut = array["per_cut"]
        limit = CUTS[cut] * derate * scales[cut]
        share = per_cut / limit
        cut_area = array["cut_size"][0] * array["cut_size"][1] / dbu ** 2
        cut_sizes.setdefault(cut, set()).add(tuple(size / dbu for size in array["cut_size"]))
        lef_limit = densities[cut] * cut_area * derate * scales[cut] if cut in densities else None
        if lef_limit:
            lef_worst[cut] = max(lef_worst.get(cut, 0.0), per_cut / lef_limit)
        if cut not in worst or share > worst[cut]["share"]:
            worst[cut] = {"layer": cut, "share": share, "milliamps": per_cut, "limit": limit, "where": box,
                          "size": f"{array['cuts']} cuts ({array['name']}, {array['resistors']} resistors, "
                                  f"{array['total']:.4g} mA in all)",
                          "lef_limit": lef_limit}
    for cut, share in lef_worst.items():
        worst[cut]["lef_worst"] = share
    return worst, counts, len(arrays), cut_sizes, solver_widths, dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="folder that em_check.tcl wrote")
    parser.add_argument("--level", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--log", required=True, help="em_check.tcl's log")
    args = parser.parse_args()
    report_lines = []

    def say(text):
        print(text)
        report_lines.append(text)

    try:
        power = read_tsv(os.path.join(args.out, "power.tsv"))
        if not power:
            raise CannotRun("power.tsv has no corner")
        chosen = max(power, key=lambda row: float(row["current_a"]))
        hottest = max(float(row["celsius"]) for row in power)
        for row in power:
            say(f"EM {args.level} corner {row['corner']} {float(row['volts']):.2f} V {float(row['celsius']):g} C: "
                f"core {float(row['core_w']) * 1e3:.3f} mW, VDD current {float(row['current_a']) * 1e3:.3f} mA"
                + ("  <- analysed" if row is chosen else ""))
        layers = {row["layer"]: row for row in read_tsv(os.path.join(args.out, "layers.tsv"))}
        order = list(layers)
        unknown = [name for name in order if name not in METALS and name not in CUTS]
        if unknown:
            raise CannotRun(f"no limit for layers {' '.join(unknown)}")
        densities = lef_densities(args.tech_lef)

        derate = derating(hottest) if hottest > SPEC_CELSIUS else 1.0
        say(f"EM {args.level} temperature derating {derate:.3f} at {hottest:g} C, the hottest corner, against the "
            f"specification's {SPEC_CELSIUS:g} C (estimate: Black's equation, n = {CURRENT_EXPONENT:g}, "
            f"Ea = {ACTIVATION_EV:g} eV assumed; the specification gives no activation energy), applied to every "
            f"limit")
        scales = {name: layer_scale(name) for name in order}
        for name, scale in scales.items():
            if scale != 1.0:
                say(f"EM {args.level} limit scale {name} {scale:g}")
        results, sizes = [], {}
        for net in args.nets:
            corner, watts, drop = read_log(args.log, net)
            if corner != chosen["corner"]:
                raise CannotRun(f"{net} analysed at {corner}, not at {chosen['corner']}")
            core = float(chosen["core_w"])
            if abs(watts - core) > 0.01 * core:
                raise CannotRun(f"{net}: the solver's total power {watts * 1e3:.3f} mW is not the core's "
                                f"{core * 1e3:.3f} mW")
            worst, counts, arrays, cut_sizes, widths, dbu = check_net(args.out, net, layers, order, scales, derate,
                                                                      densities)
            results.append((net, watts, drop, worst, counts, arrays, widths, dbu))
            for cut, found in cut_sizes.items():
                sizes.setdefault(cut, set()).update(found)

        for name in order:
            if name in METALS:
                narrow, narrow_width, density = METALS[name]
                spec = (f"{narrow:g} mA up to {narrow_width:g} um, then " if narrow else "") + f"{density:g} mA/um"
                lef = f"LEF {densities[name]:g} mA/um" if name in densities else "LEF none"
            else:
                spec = f"{CUTS[name]:g} mA a cut"
                lef = "LEF none"
                if name in densities:
                    readings = ", ".join(f"{densities[name] * width * height * 1e3:.1f} uA for a {width:g} x "
                                         f"{height:g} um cut" for width, height in sorted(sizes.get(name, ())))
                    lef = f"LEF {densities[name]:g} mA/um2 of cut area" + (f" = {readings}" if readings else
                                                                            " (no via)")
            say(f"EM {args.level} limit {name}: specification {spec}; {lef}")

        failed = False
        rows = []
        for net, watts, drop, worst, counts, arrays, widths, dbu in results:
            say(f"EM {args.level} {net}: {sum(counts.values())} resistors, {arrays} via arrays, solver power "
                f"{watts * 1e3:.3f} mW, worst drop {drop * 1e3:.2f} mV; of {widths['compared']} wire segments, "
                f"{widths['narrower']} are taken narrower than the solver's own width (one shape against its merged "
                f"shapes) and {widths['wider']} wider"
                + (f" (first: {widths['first']})" if widths["first"] else ""))
            for name in order:
                if name not in worst:
                    continue
                item = worst[name]
                x0, y0, x1, y1 = (value / dbu for value in item["where"])
                lef = ""
                if item["lef_limit"] is not None:
                    lef = (f"; LEF per-area reading {item['lef_limit'] * 1e3:.2f} uA a cut, "
                           f"worst {100 * item['lef_worst']:.1f}% (information)")
                say(f"EM {args.level} {net} {name:<9} {100 * item['share']:7.2f}%  {item['milliamps']:.4g} mA "
                    f"of {item['limit']:.4g} mA, {item['size']}, at ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}), "
                    f"{counts[name]} resistors{lef}")
                rows.append([args.level, net, name, f"{100 * item['share']:.6g}", f"{item['milliamps']:.6g}",
                             item["size"], f"{item['limit']:.6g}", f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}",
                             "" if item["lef_limit"] is None else f"{100 * item['lef_worst']:.3f}"])
            over = [item for item in worst.values() if item["share"] > 1.0]
            top = max(worst.values(), key=lambda item: item["share"])
            verdict = "FAIL" if over else "PASS"
            failed = failed or bool(over)
            say(f"EM {args.level} {net} {verdict}: worst {100 * top['share']:.2f}% of its limit on {top['layer']}"
                + (f", {len(over)} layers over" if over else ""))
        with open(os.path.join(args.out, "worst.tsv"), "w") as handle:
            handle.write("level\tnet\tlayer\tshare_pct\tcurrent_ma\tsize\tlimit_ma\tx0\ty0\tx1\ty1\tlef_share_pct\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        say(f"EM {args.level} {'FAIL' if failed else 'PASS'}")
        status = 1 if failed else 0
    except (CannotRun, OSError) as problem:
        say(f"EM {args.level} ERROR {problem}")
        status = 2
    except Exception as problem:
        traceback.print_exc()
        say(f"EM {args.level} ERROR the check stopped: {problem!r}")
        status = 2
    if os.path.isdir(args.out):
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(report_lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
