#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

failures = 0


def result(passed, message, details=()):
    global failures
    if passed:
        print(f"PASS {message}")
    else:
        failures += 1
        print(f"FAIL {message}")
    for line in list(details)[:12]:
        print(f"  {line}")


# PROJECT SETTINGS

def read_die(config_path):
    text = open(config_path).read()
    match = re.search(r"^export DIE_AREA \??= *0 0 (\S+) (\S+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"{config_path}: no DIE_AREA of the form 0 0 WIDTH HEIGHT")
    return float(match.group(1)), float(match.group(2))


def read_floorplan(floorplan_path):
    text = open(floorplan_path).read()
    groups = []
    for match in re.finditer(r"^place_side \$block (\w+) \{\n(.*?)\n\} \S+ \S+ (\w+)\s*$", text, re.M | re.S):
        edge, body, layer = match.groups()
        for group in re.findall(r"\{([^{}]*)\}", body):
            groups.append((edge, layer, group.split()))
    bus = {}
    for match in re.finditer(r'place_pin -pin_name "(\w+)\\\[\$bit\\\]" -layer (\w+) -location \[list \$x (\S+)\]', text):
        name, layer, y = match.groups()
        edge = {"$die_uy": "north", "0.0": "south"}.get(y)
        if edge is None:
            raise ValueError(f"{floorplan_path}: cannot tell the edge of {name} from y = {y}")
        groups.append((edge, layer, [f"{name}[*]"]))
        bus[edge] = name
    if not groups or set(bus) != {"north", "south"}:
        raise ValueError(f"{floorplan_path}: pin placement not found")
    return groups, bus["north"], bus["south"]


def read_supplies(pdn_path):
    text = open(pdn_path).read()
    supplies = {}
    for net, kind in re.findall(r"add_global_connection -net (\w+) .*-(power|ground)\s*$", text, re.M):
        supplies[net] = "POWER" if kind == "power" else "GROUND"
    if not supplies:
        raise ValueError(f"{pdn_path}: no supply nets")
    return supplies


def read_routing_layers(tech_lef_path):
    layers = []
    name = None
    for line in open(tech_lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
            name = None
        elif words[:1] == ["END"]:
            name = None
    if not layers:
        raise ValueError(f"{tech_lef_path}: no routing layers")
    return layers


# NETLIST

def read_ports(netlist_path):
    text = open(netlist_path).read()
    module = re.search(r"^module cmc\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{netlist_path}: no module cmc")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(1), re.M):
        name = name.lstrip("\\")
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        raise ValueError(f"{netlist_path}: module cmc has no ports")
    return ports


# LEF

def read_lef(lef_path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(open(lef_path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": {}}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "END" and len(words) == 1:
            if in_obstruction:
                in_obstruction = False
            layer = None
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA") and pin is not None:
            if keyword != "ANTENNAMODEL":
                pin["antenna"][keyword] = float(words[1])
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise ValueError(f"{lef_path} line {number}: unparsed RECT")
            if in_obstruction:
                macro["obstructions"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise ValueError(f"{lef_path} line {number}: RECT outside a pin or OBS")
        elif keyword == "POLYGON":
            raise ValueError(f"{lef_path} line {number}: POLYGON is not read by this check")
    if macro["size"] is None:
        raise ValueError(f"{lef_path}: no SIZE")
    return macro


def on_edge(box, edge, width, height):
    x_low, y_low, x_high, y_high = box
    return {"west": x_low == 0.0, "east": abs(x_high - width) < 1e-3,
            "south": y_low == 0.0, "north": abs(y_high - height) < 1e-3}[edge]


def check_lef(options, ports):
    width, height = read_die(options.config)
    limits = tomllib.load(open(options.limits, "rb"))
    signal_top = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    die_goal = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    groups, north_bus, south_bus = read_floorplan(options.floorplan)
    supplies = read_supplies(options.pdn)
    layers = read_routing_layers(options.tech_lef)
    lef = read_lef(options.lef)

    # OUTLINE
    size = lef["size"]
    area_ok = not die_goal or size[0] * size[1] <= die_goal[0] + 1
    result(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3 and area_ok,
           f"LEF size {size[0]} x {size[1]} um against the frozen die {width} x {height} um"
           + (f" (at most {die_goal[0]} um2)" if die_goal else ""))

    # PIN NAMES AND DIRECTIONS
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    differences = []
    for name in sorted(set(ports) - set(signal_pins)):
        differences.append(f"{name}: netlist port without LEF pin")
    for name in sorted(set(signal_pins) - set(ports)):
        differences.append(f"{name}: LEF pin without netlist port")
    for name in sorted(set(ports) & set(signal_pins)):
        if signal_pins[name]["direction"] != ports[name]:
            differences.append(f"{name}: LEF {signal_pins[name]['direction']}, netlist {ports[name]}")
    result(not differences, f"LEF signal pins against the netlist: {len(signal_pins)} pins, {len(ports)} ports",
           differences)

    # EDGES AND LAYERS
    placed = set()
    for edge, layer, patterns in groups:
        names = sorted(name for name in signal_pins if any(fnmatch.fnmatchcase(name, p) for p in
                                                           (pattern.replace("[", "[[]") for pattern in patterns)))
        placed.update(names)
        wrong = []
        for name in names:
            shapes = signal_pins[name]["shapes"]
            if not shapes:
                wrong.append(f"{name}: no shape")
            for shape_layer, box in shapes:
                if shape_layer != layer or not on_edge(box, edge, width, height):
                    wrong.append(f"{name}: {shape_layer} at {box}")
        result(names and not wrong, f"{edge} edge on {layer}: {' '.join(patterns)} ({len(names)} pins)", wrong)
    unplaced = sorted(set(signal_pins) - placed)
    result(not unplaced, "every signal pin has an edge in the floorplan", unplaced)

    # PASS-THROUGH BUS
    bits = sorted(int(name[len(north_bus) + 1:-1]) for name in signal_pins if name.startswith(north_bus + "["))
    problems = []
    previous = None
    if bits != list(range(len(bits))) or not bits:
        problems.append(f"{north_bus} bits are not 0 to {len(bits) - 1}")
    for bit in bits:
        centers = []
        for name in (f"{north_bus}[{bit}]", f"{south_bus}[{bit}]"):
            shapes = signal_pins.get(name, {}).get("shapes", [])
            if not shapes:
                problems.append(f"{name}: no pin")
                continue
            box = shapes[0][1]
            centers.append((box[0] + box[2]) / 2)
        if len(centers) != 2:
            continue
        if abs(centers[0] - centers[1]) > 1e-3:
            problems.append(f"{north_bus}[{bit}] at x {centers[0]:.3f}, {south_bus}[{bit}] at x {centers[1]:.3f}")
        if previous is not None and centers[0] <= previous:
            problems.append(f"bit {bit} at x {centers[0]:.3f} is not east of bit {bit - 1}")
        previous = centers[0]
    result(not problems, f"pass-through: {len(bits)} bits, {north_bus}[i] and {south_bus}[i] at equal x, "
           "bit 0 at the west end", problems)

    # OBSTRUCTIONS
    top = layers.index(signal_top)
    full = (0.0, 0.0, width, height)
    missing = []
    for layer in layers[:top + 1]:
        boxes = lef["obstructions"].get(layer, [])
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3
                   for box in boxes):
            missing.append(f"{layer}: {len(boxes)} shapes, none covers {full}")
    result(not missing, f"OBS covers the outline on {layers[0]} to {signal_top}", missing)

    # SUPPLIES
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    if set(supply_pins) != set(supplies):
        problems.append(f"supply pins {sorted(supply_pins)}, supply nets {sorted(supplies)}")
    for name, pin in sorted(supply_pins.items()):
        if supplies.get(name) != pin["use"]:
            problems.append(f"{name}: USE {pin['use']}")
        if not pin["shapes"]:
            problems.append(f"{name}: no shape")
        for shape_layer, box in pin["shapes"]:
            if shape_layer != supply_layer:
                problems.append(f"{name}: {shape_layer} at {box}")
    counts = ", ".join(f"{name} {len(pin['shapes'])}" for name, pin in sorted(supply_pins.items()))
    result(not problems, f"supply pins on {supply_layer} only ({counts} shapes)", problems)

    # LAYERS LEFT TO THE CHIP
    above = layers[layers.index(supply_layer) + 1:]
    used = []
    for name, pin in lef["pins"].items():
        used += [f"pin {name} on {layer}" for layer, box in pin["shapes"] if layer in above]
    used += [f"OBS on {layer}" for layer in lef["obstructions"] if layer in above]
    result(not used, f"nothing on {', '.join(above)}", used)

    # ANTENNA AREAS
    inputs_without = sorted(name for name, pin in signal_pins.items()
                            if pin["direction"] == "INPUT" and "ANTENNAGATEAREA" not in pin["antenna"])
    outputs_without = sorted(name for name, pin in signal_pins.items()
                             if pin["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in pin["antenna"])
    print(f"INFO antenna: {len(inputs_without)} inputs without ANTENNAGATEAREA, "
          f"{len(outputs_without)} outputs without ANTENNADIFFAREA")
    for name in inputs_without + outputs_without:
        print(f"  {name}")


# LIBERTY

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)|(\\\n))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"Liberty: cannot read near {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, word, continuation = match.groups()
        if comment or continuation:
            continue
        tokens.append(string[1:-1] if string is not None else punctuation or word)
    return tokens


def parse_liberty(path):
    tokens = tokenize(open(path).read())
    index = 0

    def parse_statement():
        nonlocal index
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            value = tokens[index + 1]
            index += 2
            if tokens[index] == ";":
                index += 1
            return name, value
        if tokens[index] != "(":
            raise ValueError(f"{path}: unexpected {tokens[index]!r} after {name}")
        index += 1
        arguments = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(tokens[index])
            index += 1
        index += 1
        if tokens[index] == "{":
            index += 1
            group = Group(name, arguments)
            while tokens[index] != "}":
                child = parse_statement()
                if isinstance(child, Group):
                    group.children.append(child)
                else:
                    group.attributes.setdefault(child[0], []).append(child[1])
            index += 1
            return group
        if tokens[index] == ";":
            index += 1
        return name, arguments

    library = parse_statement()
    if not isinstance(library, Group) or library.kind != "library":
        raise ValueError(f"{path}: no library group")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value != ""]


def pins_of(group):
    found = {}
    for child in group.children:
        if child.kind == "pin":
            found[child.arguments[0]] = child
        elif child.kind == "bus":
            found.update(pins_of(child))
    return found


def arc(pin, related, timing_type):
    for child in pin.children:
        if child.kind == "timing" and child.attributes.get("timing_type") == [timing_type] and \
                child.attributes.get("related_pin", [related]) == [related]:
            return child
    return None


def table_value(timing, table_kind, load):
    table = next((child for child in timing.children if child.kind == table_kind), None)
    if table is None:
        raise ValueError(f"no {table_kind} table")
    values = numbers(table.attributes["values"][0])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise ValueError(f"{table_kind}: {len(values)} values without an index")
        return values[0], 0.0
    index = numbers(table.attributes["index_1"][0])
    if len(index) != len(values) or len(index) < 3:
        raise ValueError(f"{table_kind}: index of {len(index)} and {len(values)} values")
    if not index[0] <= load <= index[-1]:
        raise ValueError(f"{table_kind}: load {load} outside the index")
    segment = max(i for i in range(len(index) - 1) if index[i] <= load)
    low, high = index[segment], index[segment + 1]
    fraction = (load - low) / (high - low)
    value = values[segment] + fraction * (values[segment + 1] - values[segment])
    # The curvature within the segment is bounded by the change of slope across its neighbours.
    slopes = [(values[i + 1] - values[i]) / (index[i + 1] - index[i]) for i in range(len(index) - 1)]
    neighbours = slopes[max(segment - 1, 0):segment + 2]
    bound = (load - low) * (high - load) / (high - low) * (max(neighbours) - min(neighbours))
    return value, abs(bound)


CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
KINDS = {"setup": ("setup_rising", "constraint"), "hold": ("hold_rising", "constraint"),
         "clock_to_output_max": ("rising_edge", "cell"), "clock_to_output_min": ("rising_edge", "cell")}


def check_liberty(corner, liberty_path, timing_path, ports, options):
    library = parse_liberty(liberty_path)
    cells = [child for child in library.children if child.kind == "cell"]
    if len(cells) != 1 or cells[0].arguments != ["cmc"]:
        raise ValueError(f"{liberty_path}: expected one cell cmc")
    voltage = float(library.attributes["nom_voltage"][0])
    temperature = float(library.attributes["nom_temperature"][0])
    expected = CORNERS[corner]
    result(library.arguments == [f"cmc_{corner}"] and abs(voltage - expected[0]) < 1e-6,
           f"{corner} Liberty: library {library.arguments[0]} at {voltage} V, {temperature} C "
           f"(corner {expected[0]} V, {expected[1]} C)")

    pins = pins_of(cells[0])
    differences = [f"{name}: Liberty {pin.attributes.get('direction')}, netlist {ports[name]}"
                   for name, pin in pins.items() if name in ports and
                   pin.attributes.get("direction", [""])[0].upper() != ports[name]]
    differences += [f"{name}: no Liberty pin" for name in sorted(set(ports) - set(pins))]
    extra = sorted(set(pins) - set(ports))
    result(not differences, f"{corner} Liberty pins against the netlist ({len(pins)} pins, "
           f"{', '.join(extra) or 'none'} beyond the ports)", differences)

    # CLOCK INSERTION
    for clock in ("clk", "pclk"):
        paths = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            timing = arc(pins[clock], None, kind) if clock in pins else None
            paths.append("none" if timing is None else
                         "/".join(f"{table_value(timing, table, 0.0)[0]:.3f}" for table in ("cell_rise", "cell_fall")))
        print(f"INFO {corner} {clock} insertion delay, rise/fall: min {paths[0]} ns, max {paths[1]} ns")

    # SAMPLE PORTS
    rows = {}
    for line in open(timing_path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{timing_path}: unparsed line {line.strip()!r}")
        port, clock, kind, edge, nominal, derated = words
        rows.setdefault(port, []).append((clock, kind, edge, nominal, derated))
    for sample in options.samples.split():
        clock, port = sample.split(":", 1)
        if port not in rows:
            result(False, f"{corner} {port}: no block timing")
            continue
        if port not in pins:
            result(False, f"{corner} {port}: no Liberty pin")
            continue
        if len(rows[port]) != 4:
            result(False, f"{corner} {port}: {len(rows[port])} timing rows, expected 4")
        for row_clock, kind, edge, nominal, derated in rows[port]:
            label = f"{corner} {kind.replace('_', ' ').replace(' max', '')} {port} {edge}"
            try:
                if row_clock != clock:
                    raise ValueError(f"timed against {row_clock}, expected {clock}")
                timing_type, table = KINDS[kind]
                timing = arc(pins[port], clock, timing_type)
                if timing is None:
                    raise ValueError(f"no {timing_type} arc to {clock}")
                load = 0.0
                if table == "cell":
                    load = float(pins[port].attributes["capacitance"][0]) + options.load
                table_kind = f"cell_{edge}" if table == "cell" else f"{edge}_constraint"
                model, bound = table_value(timing, table_kind, load)
                block = float(nominal)
                derated = float(derated)
                if kind == "clock_to_output_min":
                    # The model has one clock-to-output, from the latest path, which a hold check at the chip
                    # reads too.
                    print(f"INFO {label}: earliest {block:.4f} ns, the model {(model - block) * 1000:+.1f} ps "
                          f"later, {(model - derated) * 1000:+.1f} ps with the SDC's derates")
                    continue
                tolerance = options.tolerance + bound
                difference = model - block
                result(abs(difference) <= tolerance,
                       f"{label}: model {model:.4f}, block {block:.4f} ns, difference {difference * 1000:+.1f} ps "
                       f"(tolerance {tolerance * 1000:.1f} ps)")
                print(f"  with the SDC's derates the block gives {derated:.4f} ns, "
                      f"{(derated - model) * 1000:.0f} ps beyond the model")
            except (ValueError, KeyError, IndexError) as error:
                result(False, f"{label}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--timing", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--samples", required=True, help="CLOCK:PORT ...")
    parser.add_argument("--load", type=float, required=True, help="output load in pF")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tech-lef", required=True)
    options = parser.parse_args()

    try:
        ports = read_ports(options.netlist)
    except (OSError, ValueError) as error:
        result(False, f"netlist: {error}")
        return 1

    try:
        check_lef(options, ports)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        result(False, f"LEF check stopped: {error}")

    liberty = dict(item.split("=", 1) for item in options.liberty)
    timing = dict(item.split("=", 1) for item in options.timing)
    if not liberty or set(liberty) != set(timing):
        result(False, f"Liberty views {sorted(liberty)} and block timing {sorted(timing)} do not pair up")
    for corner in sorted(liberty):
        try:
            check_liberty(corner, liberty[corner], timing[corner], ports, options)
        except (OSError, ValueError, KeyError, IndexError) as error:
            result(False, f"{corner} Liberty check stopped: {error}")

    print(f"{'FAIL' if failures else 'PASS'} views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
