# ============================================================================
# ir_em_check.py  Supply current density and AVDD drop
# ============================================================================
#
# Runs inside OpenROAD's Python, which reads the database:
#   openroad -python -no_splash -exit checks/ir_em_check.py ARGS
#
# Current density. Each row of NET.current.csv (amperes) is one resistor of
# the sign-off solver. A row within one layer is held against that layer's
# DCCURRENTDENSITY (mA/um) over the width of the widest wire or pin shape of
# the net that holds both of its ends. A row between two layers is one via
# connection of the solver. Each connection belongs to the nearest via array
# of the database between the same layers. The connections of an array add
# up to its current, which is shared over its cuts and held against the cut
# layer's limit (mA per cut). A connection with no array near it is held
# against the limit of a single cut.
#
# AVDD drop. Sign-off reports its own drop on AVDD and AVSS from the DCO's
# power in [power]; this check computes the drop at the specification's 8 mA
# independently, from the AVDD and AVSS wires in the database. Every wire becomes a chain of
# resistors along its length, between the points where vias, other wires, the
# pad pin and the DCO pins meet it (sheet resistance x length / width, from
# the technology LEF). A via array is one resistor of its cut resistance over
# its number of cuts. The analog pad's core-side pin is the reference, and
# the DCO's whole current is drawn at each DCO pin contact in turn. The worst
# contact gives the drop, which is held against 2% of the supply, and the
# currents of every case are held against the same density limits.

import argparse
import csv
import math
import os
import re
import sys

import numpy
import odb

# The solver merges nodes closer than this, so a via connection can lie that
# far from its array.
NODE_PITCH = 10.0

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology limits
# ----------------------------------------------------------------------------

def read_technology(path):
    """Layer type, resistance and DC current limit from the technology LEF."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layers = {}
    name = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if match := re.match(r"LAYER\s+(\S+)$", text):
                name = match.group(1)
                layers[name] = {"type": None, "ohms": None, "limit_ma": None}
            elif name and re.match(rf"END\s+{re.escape(name)}$", text):
                name = None
            elif name:
                fields = text.rstrip(";").split()
                try:
                    if fields[:1] == ["TYPE"]:
                        layers[name]["type"] = fields[1]
                    elif fields[:2] == ["RESISTANCE", "RPERSQ"]:
                        layers[name]["ohms"] = float(fields[2])
                    elif fields[:1] == ["RESISTANCE"]:
                        layers[name]["ohms"] = float(fields[1])
                    elif fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                        layers[name]["limit_ma"] = float(fields[2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read '{text}'")
    used = {layer: data for layer, data in layers.items() if data["type"] in ("ROUTING", "CUT")}
    if not used:
        raise InputError(f"{path}: no routing or cut layers")
    return used


# ----------------------------------------------------------------------------
# Sign-off current files
# ----------------------------------------------------------------------------

def read_currents(path, layers):
    """The solver's resistors: (layer0, x0, y0, layer1, x1, y1, amperes), um."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{path}:1: header is not {','.join(HEADER)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != 7:
                raise InputError(f"{where}: {len(row)} fields, not 7")
            if row[0] not in layers or row[3] not in layers:
                raise InputError(f"{where}: unknown layer in {row[0]}, {row[3]}")
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise InputError(f"{where}: not a number in {','.join(row)}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{where}: not a finite number in {','.join(row)}")
            x0, y0, x1, y1, amperes = values
            rows.append((row[0], x0, y0, row[3], x1, y1, abs(amperes)))
    if not rows:
        raise InputError(f"{path}: no resistors")
    return rows


# ----------------------------------------------------------------------------
# Database shapes
# ----------------------------------------------------------------------------

class Shapes:
    """Rectangles of one net by layer, in um, each marked as a grid wire or
    an instance pin, with a coarse bucket index."""

    BUCKET = 20.0

    def __init__(self):
        self.buckets = {}

    def add(self, layer, box, kind):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // self.BUCKET), int(x1 // self.BUCKET) + 1):
            for j in range(int(y0 // self.BUCKET), int(y1 // self.BUCKET) + 1):
                self.buckets.setdefault((layer, i, j), []).append((box, kind))

    def holding(self, layer, x, y):
        key = (layer, int(x // self.BUCKET), int(y // self.BUCKET))
        return [(box, kind) for box, kind in self.buckets.get(key, []) if inside((x, y), box)]

    def nearest(self, layer, x, y, radius):
        """The mark of the shape nearest to a point, within radius, or None."""
        best, best_distance = None, radius
        reach = int(math.ceil(radius / self.BUCKET))
        column, row = int(x // self.BUCKET), int(y // self.BUCKET)
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for box, kind in self.buckets.get((layer, i, j), []):
                    distance = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                    if distance <= best_distance:
                        best, best_distance = kind, distance
        return best


def read_database(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise InputError(f"{path}: no block in the database")
    return database.getChip().getBlock()


def um_box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def net_wires(net, dbu):
    """Special wires and the metal of their vias as (layer, box), and the vias
    as dicts, in um."""
    wires, vias = [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.append((box.getTechLayer().getName(), um_box(box, dbu)))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = []
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer is None:
                    continue
                if layer.getType() == "CUT":
                    cuts.append(shape)
                else:
                    wires.append((layer.getName(), ((shape.xMin() + x) / dbu, (shape.yMin() + y) / dbu,
                                                    (shape.xMax() + x) / dbu, (shape.yMax() + y) / dbu)))
            vias.append({"bottom": via.getBottomLayer().getName(),
                         "top": via.getTopLayer().getName(),
                         "cut": cuts[0].getTechLayer().getName(),
                         "cuts": len(cuts),
                         "at": (x / dbu, y / dbu),
                         "box": um_box(box, dbu)})
    return wires, vias


def net_shapes(net, dbu):
    """Every wire and instance pin shape of a net, and its vias, indexed."""
    shapes = Shapes()
    wires, vias = net_wires(net, dbu)
    for layer, box in wires:
        shapes.add(layer, box, "grid")
    for via in vias:
        shapes.add((via["bottom"], via["top"]), via["box"], via)
    for iterm in net.getITerms():
        if not iterm.getInst().isPlaced():
            continue
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                shapes.add(layer.getName(), um_box(rect, dbu), "pin")
    return shapes


# ----------------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------------

def metal_density(row, shapes, layers):
    """(used share of the limit, kind, text) of a resistor within one layer.
    The kind is "grid" on the net's wires, "pin" on cell or macro pins only,
    and None on no shape at all."""
    layer, x0, y0, _, x1, y1, amperes = row
    milliamperes = 1e3 * amperes
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    start = shapes.holding(layer, x0, y0)
    both = [(box, kind) for box, kind in start if inside((x1, y1), box)]
    if both:
        # A cell pin under a rail does not widen the rail
        kind = "grid" if any(kind == "grid" for _, kind in both) else "pin"
        width = max(width_across(box, horizontal) for box, other in both if other == kind)
    else:
        # Across two overlapping pin shapes: the narrower of the two
        end = shapes.holding(layer, x1, y1)
        if not start or not end:
            return None, None, f"{layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies on no shape of the net"
        width = min(max(width_across(box, horizontal) for box, _ in start),
                    max(width_across(box, horizontal) for box, _ in end))
        kind = "grid" if any(kind == "grid" for _, kind in start + end) else "pin"
    limit = layers[layer]["limit_ma"]
    return (milliamperes / width / limit, kind,
            f"{layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}): "
            f"{milliamperes / width:.3f} mA/um over {width:.2f} um, limit {limit:g}")


def width_across(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


def check_density(rows, shapes, layers):
    """Worst share of the limit by (kind, layer), and resistors on no shape."""
    worst = {}
    lost = []

    def keep(key, share, text):
        if share > worst.get(key, (-1.0, ""))[0]:
            worst[key] = (share, text)

    arrays = {}
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amperes = row
        if layer0 == layer1:
            share, kind, text = metal_density(row, shapes, layers)
            if share is None:
                lost.append(text)
            else:
                keep((kind, layer0), share, text)
            continue
        bottom, top = sorted([(layer0, (x0, y0)), (layer1, (x1, y1))], key=lambda end: layers[end[0]]["level"])
        pair = (bottom[0], top[0])
        via = shapes.nearest(pair, *bottom[1], NODE_PITCH) or shapes.nearest(pair, *top[1], NODE_PITCH)
        if via:
            arrays.setdefault(id(via), [via, 0.0])[1] += amperes
        else:
            cut = layers[bottom[0]]["above"]
            limit = layers[cut]["limit_ma"]
            keep(("grid", cut), 1e3 * amperes / limit,
                 f"{cut} at ({x0:.2f}, {y0:.2f}): {1e3 * amperes:.3f} mA, no array, limit {limit:g} a cut")
    for via, amperes in arrays.values():
        limit = layers[via["cut"]]["limit_ma"]
        per_cut = 1e3 * amperes / via["cuts"]
        keep(("grid", via["cut"]), per_cut / limit,
             f"{via['cut']} at ({via['at'][0]:.2f}, {via['at'][1]:.2f}): {1e3 * amperes:.3f} mA "
             f"over {via['cuts']} cuts, {per_cut:.3f} mA a cut, limit {limit:g}")
    return worst, lost


# ----------------------------------------------------------------------------
# AVDD drop
# ----------------------------------------------------------------------------

def contacts(wires, geometries, layer_names):
    """Centres of the overlaps of a net's wires with instance pin shapes."""
    found = []
    for layer, pin in geometries:
        if layer not in layer_names:
            continue
        for wire_layer, box in wires:
            if wire_layer != layer:
                continue
            x0, y0 = max(box[0], pin[0]), max(box[1], pin[1])
            x1, y1 = min(box[2], pin[2]), min(box[3], pin[3])
            if x0 < x1 and y0 < y1:
                found.append((layer, ((x0 + x1) / 2, (y0 + y1) / 2)))
    return found


def inside(point, box, tolerance=0.002):
    return (box[0] - tolerance <= point[0] <= box[2] + tolerance
            and box[1] - tolerance <= point[1] <= box[3] + tolerance)


class Network:
    """Resistor chains along each wire, joined at vias and overlaps."""

    def __init__(self, wires, vias, layers):
        self.wires = wires
        self.layers = layers
        self.points = [set() for _ in wires]
        self.links = []
        for index, (layer, box) in enumerate(wires):
            for other in range(index + 1, len(wires)):
                other_layer, other_box = wires[other]
                if other_layer != layer:
                    continue
                x0, y0 = max(box[0], other_box[0]), max(box[1], other_box[1])
                x1, y1 = min(box[2], other_box[2]), min(box[3], other_box[3])
                if x0 <= x1 and y0 <= y1:
                    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                    self.links.append(((index, centre), (other, centre), 0.0, None))
        for via in vias:
            bottoms = [i for i, (layer, box) in enumerate(wires) if layer == via["bottom"] and inside(via["at"], box)]
            tops = [i for i, (layer, box) in enumerate(wires) if layer == via["top"] and inside(via["at"], box)]
            if not bottoms or not tops:
                raise InputError(f"{via['cut']} at {via['at']} does not join two wires of the net")
            ohms = layers[via["cut"]]["ohms"] / via["cuts"]
            self.links.append(((bottoms[0], via["at"]), (tops[0], via["at"]), ohms, via))

    def attach(self, layer, point):
        for index, (wire_layer, box) in enumerate(self.wires):
            if wire_layer == layer and inside(point, box):
                return (index, point)
        raise InputError(f"no {layer} wire at {point}")

    def solve(self, source, sinks, amperes):
        """Drop at each sink with the current drawn there alone, and the resistor currents."""
        ends = [source, *sinks]
        for wire, point in ends + [end for link in self.links for end in link[:2]]:
            self.points[wire].add(self.position(wire, point))
        index = {}
        for wire, positions in enumerate(self.points):
            for position in positions:
                index[(wire, position)] = len(index)
        resistors = []
        for wire, positions in enumerate(self.points):
            layer, box = self.wires[wire]
            along = sorted(positions)
            width = min(box[2] - box[0], box[3] - box[1])
            for low, high in zip(along, along[1:]):
                ohms = self.layers[layer]["ohms"] * (high - low) / width
                resistors.append((index[(wire, low)], index[(wire, high)], ohms, ("wire", layer, width, wire, low, high)))
        for (wire_a, point_a), (wire_b, point_b), ohms, via in self.links:
            a = index[(wire_a, self.position(wire_a, point_a))]
            b = index[(wire_b, self.position(wire_b, point_b))]
            resistors.append((a, b, ohms, ("via", via) if via else ("join",)))

        count = len(index)
        conductance = numpy.zeros((count, count))
        for a, b, ohms, _ in resistors:
            g = 1.0 / max(ohms, 1e-6)
            conductance[a, a] += g
            conductance[b, b] += g
            conductance[a, b] -= g
            conductance[b, a] -= g
        ground = index[(source[0], self.position(*source))]
        keep = [node for node in range(count) if node != ground]
        reduced = conductance[numpy.ix_(keep, keep)]
        results = []
        for sink in sinks:
            injected = numpy.zeros(count)
            injected[index[(sink[0], self.position(*sink))]] = -amperes
            try:
                solved = numpy.linalg.solve(reduced, injected[keep])
            except numpy.linalg.LinAlgError:
                raise InputError("the analog supply wires do not join the pad to the DCO")
            volts = numpy.zeros(count)
            volts[keep] = solved
            drop = -volts[index[(sink[0], self.position(*sink))]]
            currents = [(abs(volts[a] - volts[b]) / max(ohms, 1e-6), what) for a, b, ohms, what in resistors]
            results.append((drop, sink, currents))
        return results

    def position(self, wire, point):
        box = self.wires[wire][1]
        if box[2] - box[0] >= box[3] - box[1]:
            return round(min(max(point[0], box[0]), box[2]), 4)
        return round(min(max(point[1], box[1]), box[3]), 4)


def analog_drop(block, net_name, amperes, layers, dbu):
    net = block.findNet(net_name)
    if net is None:
        raise InputError(f"no net {net_name} in the database")
    wires, vias = net_wires(net, dbu)
    if not wires:
        raise InputError(f"{net_name} has no wires")
    pad_pins, dco_pins = [], []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        geometries = [(layer.getName(), um_box(rect, dbu)) for layer, rect in iterm.getGeometries() if layer is not None]
        if master.getType().startswith("PAD"):
            pad_pins.extend(geometries)
        elif master.isBlock():
            dco_pins.extend(geometries)
    if not pad_pins or not dco_pins:
        raise InputError(f"{net_name} joins no analog pad or no DCO pin")

    # The pad's core-side pin is its shape nearest the die centre
    die = block.getDieArea()
    centre = ((die.xMin() + die.xMax()) / 2 / dbu, (die.yMin() + die.yMax()) / 2 / dbu)
    pad_contacts = contacts(wires, pad_pins, {layer for layer, _ in pad_pins})
    if not pad_contacts:
        raise InputError(f"no {net_name} wire meets the analog pad's pin")
    source = min(pad_contacts, key=lambda entry: math.dist(entry[1], centre))
    sinks = contacts(wires, dco_pins, {layer for layer, _ in dco_pins})
    if not sinks:
        raise InputError(f"no {net_name} wire meets a DCO pin")

    network = Network(wires, vias, layers)
    source_node = network.attach(*source)
    sink_nodes = [network.attach(*sink) for sink in sinks]
    results = network.solve(source_node, sink_nodes, amperes)
    return [(drop, sink, case) for (drop, _, case), sink in zip(results, sinks)], source


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply current density and AVDD drop")
    parser.add_argument("--odb", required=True, help="database that sign-off analysed")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--currents", help="folder of NET.current.csv")
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"],
                        help="nets whose current file must exist; none for the AVDD drop alone")
    parser.add_argument("--analog", nargs="+", default=["AVDD", "AVSS"], help="nets of the DCO supply")
    parser.add_argument("--analog-current", type=float, default=8e-3, help="DCO current (A)")
    parser.add_argument("--analog-volts", type=float, default=1.2, help="DCO supply (V)")
    parser.add_argument("--analog-limit", type=float, default=2.0, help="drop limit (% of supply)")
    arguments = parser.parse_args()

    failures = []
    try:
        layers = read_technology(arguments.lef)
        routing = sorted((name for name, data in layers.items() if data["type"] == "ROUTING"),
                         key=lambda name: list(layers).index(name))
        for level, name in enumerate(routing, 1):
            layers[name]["level"] = level
        for name in layers:
            if layers[name]["type"] == "CUT":
                below = [other for other in routing if list(layers).index(other) < list(layers).index(name)]
                if below:
                    layers[below[-1]]["above"] = name
                    layers[name]["level_of_cut"] = layers[below[-1]]["level"] + 0.5
        for name in routing:
            for needed in (name, layers[name].get("above")):
                if needed and (layers[needed]["limit_ma"] is None or layers[needed]["ohms"] is None):
                    raise InputError(f"{arguments.lef}: {needed} has no DC current limit or resistance")

        currents = {}
        if arguments.nets and not arguments.currents:
            raise InputError("--currents is needed for the nets " + " ".join(arguments.nets))
        for net in arguments.nets:
            currents[net] = read_currents(os.path.join(arguments.currents, f"{net}.current.csv"), layers)
        if arguments.currents:
            for net in arguments.analog:
                path = os.path.join(arguments.currents, f"{net}.current.csv")
                if os.path.isfile(path):
                    currents[net] = read_currents(path, layers)

        block = read_database(arguments.odb)
        dbu = block.getDbUnitsPerMicron()

        def order(item):
            (kind, layer), _ = item
            level = layers[layer].get("level") or layers[layer].get("level_of_cut", 0)
            return (kind != "grid", level)

        if currents:
            print(f"{'Net':6} {'On':5} {'Layer':10} {'Used':>7}  Worst resistor")
        for net_name, rows in currents.items():
            net = block.findNet(net_name)
            if net is None:
                raise InputError(f"no net {net_name} in {arguments.odb}")
            worst, lost = check_density(rows, net_shapes(net, dbu), layers)
            for (kind, layer), (share, text) in sorted(worst.items(), key=order):
                print(f"{net_name:6} {kind:5} {layer:10} {100 * share:6.1f}%  {text}")
                if share > 1.0:
                    failures.append(f"{net_name}: {text}")
            if lost:
                failures.append(f"{net_name}: {len(lost)} resistors lie on no shape, first {lost[0]}")

        print()
        limit_volts = arguments.analog_limit / 100 * arguments.analog_volts
        for net_name in arguments.analog:
            results, source = analog_drop(block, net_name, arguments.analog_current, layers, dbu)
            drop, sink, _ = max(results, key=lambda result: result[0])
            print(f"{net_name}: {1e3 * drop:.2f} mV at {1e3 * arguments.analog_current:g} mA, "
                  f"from the pad pin at ({source[1][0]:.2f}, {source[1][1]:.2f}) "
                  f"to the DCO pin contact at ({sink[1][0]:.2f}, {sink[1][1]:.2f}) on {sink[0]}, "
                  f"limit {1e3 * limit_volts:.1f} mV")
            if drop > limit_volts:
                failures.append(f"{net_name}: drop {1e3 * drop:.2f} mV over {1e3 * limit_volts:.1f} mV")
            worst_share, worst_text = 0.0, ""
            for _, _, all_currents in results:
                for amperes, what in all_currents:
                    if what[0] == "wire":
                        _, layer, width, *_ = what
                        share = 1e3 * amperes / width / layers[layer]["limit_ma"]
                        text = f"{layer} {1e3 * amperes / width:.3f} mA/um over {width:.2f} um"
                    elif what[0] == "via":
                        via = what[1]
                        share = 1e3 * amperes / via["cuts"] / layers[via["cut"]]["limit_ma"]
                        text = (f"{via['cut']} at ({via['at'][0]:.2f}, {via['at'][1]:.2f}) "
                                f"{1e3 * amperes / via['cuts']:.3f} mA a cut")
                    else:
                        continue
                    if share > worst_share:
                        worst_share, worst_text = share, text
            print(f"{net_name}: worst density {100 * worst_share:.1f}% of its limit, {worst_text}")
            if worst_share > 1.0:
                failures.append(f"{net_name}: {worst_text}")
    except InputError as error:
        print(f"INPUT ERROR: {error}")
        return 2

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


sys.exit(main())
