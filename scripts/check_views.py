#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

failures = 0
items = 0


def result(passed, message, details=()):
    global failures, items
    items += 1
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
KINDS = {"setup": ("input", "setup_rising", "setup"), "hold": ("input", "hold_rising", "hold"),
         "clock_to_output_latest": ("output", "rising_edge", "latest clock-to-output"),
         "clock_to_output_earliest": ("output", "rising_edge", "earliest clock-to-output")}
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")

# The chip's OpenSTA reads setup and hold from the view of their own analysis, late for setup and early for
# hold, so both views must carry both. Clock-to-output is the latest path in the max view and the earliest
# in the min view. The nominal model is write_timing_model's, without derates.
VIEW_KINDS = {"nominal": ("setup", "hold", "clock_to_output_latest"),
              "max": ("setup", "hold", "clock_to_output_latest"),
              "min": ("setup", "hold", "clock_to_output_earliest")}


# BLOCK TIMING

def read_block_timing(path, ports):
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            raise ValueError(f"{path} line {number}: unparsed {line.strip()!r}")
        port, direction, clock, kind, edge, nominal, derated = words
        entry = rows.setdefault(port, {"direction": direction, "clock": clock, "source": False, "values": {}})
        if (direction, clock) != (entry["direction"], entry["clock"]):
            raise ValueError(f"{path} line {number}: {port} changes direction or clock")
        if kind == "source":
            entry["source"] = True
            continue
        if kind not in KINDS or KINDS[kind][0] != direction or edge not in ("rise", "fall"):
            raise ValueError(f"{path} line {number}: unparsed {line.strip()!r}")
        try:
            entry["values"][(kind, edge)] = tuple(None if value == "none" else float(value)
                                                  for value in (nominal, derated))
        except ValueError:
            raise ValueError(f"{path} line {number}: unparsed {line.strip()!r}")

    problems = [f"{port}: netlist port without block timing" for port in sorted(set(ports) - set(rows))]
    problems += [f"{port}: block timing of no netlist port" for port in sorted(set(rows) - set(ports))]
    for port, entry in sorted(rows.items()):
        if port in ports and entry["direction"].upper() != ports[port]:
            problems.append(f"{port}: timed as {entry['direction']}, netlist {ports[port]}")
        expected = set() if entry["source"] else {(kind, edge) for kind, (direction, _, _) in KINDS.items()
                                                  if direction == entry["direction"] for edge in ("rise", "fall")}
        if set(entry["values"]) != expected:
            problems.append(f"{port}: {len(entry['values'])} timing rows, expected {len(expected)}")
        if any((nominal is None) != (derated is None) for nominal, derated in entry["values"].values()):
            problems.append(f"{port}: a path with derates and none without, or the reverse")
    return rows, problems


# LIBERTY VIEWS

def view_value(pin, clock, kind, edge, load):
    timing_type = KINDS[kind][1]
    timing = arc(pin, clock, timing_type)
    if timing is None:
        return None, 0.0
    if timing_type == "rising_edge":
        table_kind = f"cell_{edge}"
        load = float(pin.attributes["capacitance"][0]) + load
    else:
        table_kind = f"{edge}_constraint"
        load = 0.0
    if not any(child.kind == table_kind for child in timing.children):
        return None, 0.0
    return table_value(timing, table_kind, load)


def unexpected_arcs(pins, rows):
    problems = []
    for name, pin in sorted(pins.items()):
        entry = rows.get(name)
        for timing in (child for child in pin.children if child.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", [None])[0]
            if entry is None:
                problems.append(f"{name}: {timing_type} arc on a pin without block timing")
            elif entry["source"]:
                if timing_type not in CLOCK_TREE:
                    problems.append(f"{name}: {timing_type} arc on a clock pin")
            elif related != entry["clock"] or timing_type not in \
                    {KINDS[kind][1] for kind in KINDS if KINDS[kind][0] == entry["direction"]}:
                problems.append(f"{name}: {timing_type} arc to {related}, the SDC times it on {entry['clock']}")
    return problems


def compare(corner, view, kind, pins, rows, options):
    derated = view != "nominal"
    direction = KINDS[kind][0]
    label = f"{corner} {view} {'model' if view == 'nominal' else 'view'} {KINDS[kind][2]}"
    compared = 0
    problems = []
    optimism = pessimism = (-float("inf"), "")
    for port, entry in sorted(rows.items()):
        if entry["source"] or entry["direction"] != direction:
            continue
        for edge in ("rise", "fall"):
            block = entry["values"][(kind, edge)][1 if derated else 0]
            try:
                model, bound = view_value(pins[port], entry["clock"], kind, edge, options.load)
            except (ValueError, KeyError, IndexError) as error:
                problems.append(f"{port} {edge}: {error}")
                continue
            if block is None and model is None:
                continue
            if block is None or model is None:
                problems.append(f"{port} {edge}: " + ("block path without an arc" if model is None
                                                      else f"arc of {model:.5f} ns without a block path"))
                continue
            compared += 1

            # Optimism is a view that lets the chip pass what the block fails: setup, hold or a latest
            # clock-to-output below the block's, or an earliest clock-to-output above it.
            sign = 1.0 if kind == "clock_to_output_earliest" else -1.0
            excess = sign * (model - block)
            place = f"{port} {edge}"
            optimism = max(optimism, (excess, place))
            pessimism = max(pessimism, (-excess, place))
            tolerance = options.tolerance + (bound if not derated else 0.0)
            if abs(excess) > tolerance:
                word = "optimistic" if excess > 0 else "pessimistic"
                problems.append(f"{port} {edge}: view {model:.5f} ns, block {block:.5f} ns, "
                                f"{abs(excess) * 1000:.1f} ps {word} (tolerance {tolerance * 1000:.1f} ps)")
    reference = "the block with derates" if derated else "the block without derates"
    if compared:
        figures = ", ".join(f"{word} by at most {max(0.0, worst) * 1000:.2f} ps"
                            + (f" ({place})" if worst >= 0.5e-5 else "")
                            for word, (worst, place) in (("optimistic", optimism), ("pessimistic", pessimism)))
    else:
        figures = "nothing compared"
        problems.append("no value compared")
    result(not problems, f"{label}: {compared} values against {reference}, {figures}", problems)
    return compared


def check_corner(corner, views, timing_path, ports, options):
    rows, problems = read_block_timing(timing_path, ports)
    result(not problems, f"{corner} block timing: {len(rows)} ports, "
           f"{sum(entry['source'] for entry in rows.values())} clock sources, every other port with its "
           f"setup and hold or clock-to-output", problems)

    compared = 0
    for view in ("nominal", "max", "min"):
        if view not in views:
            result(False, f"{corner} {view} view: not given")
            continue
        library = parse_liberty(views[view])
        cells = [child for child in library.children if child.kind == "cell"]
        if len(cells) != 1 or cells[0].arguments != ["cmc"]:
            raise ValueError(f"{views[view]}: expected one cell cmc")
        voltage = float(library.attributes["nom_voltage"][0])
        temperature = float(library.attributes["nom_temperature"][0])
        expected = CORNERS[corner]
        name = f"cmc_{corner}" if view == "nominal" else f"cmc_{corner}_{view}"
        result(library.arguments == [name] and abs(voltage - expected[0]) < 1e-6,
               f"{corner} {view} Liberty: library {library.arguments[0]} at {voltage} V, {temperature} C "
               f"(expected {name} at {expected[0]} V, {expected[1]} C)")

        pins = pins_of(cells[0])
        differences = [f"{pin}: Liberty {pins[pin].attributes.get('direction')}, netlist {ports[pin]}"
                       for pin in sorted(set(pins) & set(ports))
                       if pins[pin].attributes.get("direction", [""])[0].upper() != ports[pin]]
        differences += [f"{pin}: no Liberty pin" for pin in sorted(set(ports) - set(pins))]
        differences += [f"{pin}: clock {pins[pin].attributes.get('clock')}" for pin in sorted(set(pins) & set(rows))
                        if (pins[pin].attributes.get("clock") == ["true"]) != rows[pin]["source"]]
        extra = sorted(set(pins) - set(ports))
        result(not differences, f"{corner} {view} Liberty pins against the netlist ({len(pins)} pins, "
               f"{', '.join(extra) or 'none'} beyond the ports)", differences)

        timed = {port: entry for port, entry in rows.items() if port in pins}
        unexpected = unexpected_arcs(pins, rows)
        result(not unexpected, f"{corner} {view} Liberty arcs: each related to the port's own SDC clock",
               unexpected)

        if view == "nominal":
            for clock in (port for port, entry in rows.items() if entry["source"]):
                paths = []
                for kind in CLOCK_TREE:
                    timing = arc(pins[clock], None, kind) if clock in pins else None
                    paths.append("none" if timing is None else "/".join(
                        f"{table_value(timing, table, 0.0)[0]:.3f}" for table in ("cell_rise", "cell_fall")))
                print(f"INFO {corner} {clock} insertion delay, rise/fall: min {paths[0]} ns, max {paths[1]} ns")

        for kind in VIEW_KINDS[view]:
            compared += compare(corner, view, kind, pins, timed, options)

        # The nominal model has one clock-to-output, from the latest path, which is the fault that the min
        # view removes.
        if view == "nominal":
            later = (-float("inf"), "")
            for port, entry in timed.items():
                for edge in ("rise", "fall"):
                    earliest = entry["values"].get(("clock_to_output_earliest", edge), (None, None))[0]
                    if earliest is not None:
                        model, bound = view_value(pins[port], entry["clock"], "clock_to_output_latest", edge,
                                                  options.load)
                        if model is not None:
                            later = max(later, (model - earliest, f"{port} {edge}"))
            print(f"INFO {corner} nominal model: clock-to-output up to {later[0] * 1000:.1f} ps later than the "
                  f"earliest path ({later[1]})")
    return compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER:VIEW=PATH, VIEW nominal, min or max")
    parser.add_argument("--timing", action="append", default=[], help="CORNER=PATH")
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

    views = {}
    for item in options.liberty:
        key, path = item.split("=", 1)
        corner, view = key.split(":", 1)
        views.setdefault(corner, {})[view] = path
    timing = dict(item.split("=", 1) for item in options.timing)
    if set(views) != set(CORNERS) or set(timing) != set(CORNERS):
        result(False, f"Liberty views of {sorted(views)} and block timing of {sorted(timing)}, "
               f"expected both at {sorted(CORNERS)}")
    compared = 0
    for corner in sorted(set(views) & set(timing)):
        try:
            compared += check_corner(corner, views[corner], timing[corner], ports, options)
        except (OSError, ValueError, KeyError, IndexError) as error:
            result(False, f"{corner} Liberty check stopped: {error}")

    print(f"{'FAIL' if failures else 'PASS'} views: {failures} of {items} items failed, "
          f"{compared} timing values compared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
