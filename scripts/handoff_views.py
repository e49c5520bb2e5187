#!/usr/bin/env python3
import argparse
import math
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_TO_OUTPUT = {"max": "clock_to_output_latest", "min": "clock_to_output_earliest"}


def read_timing(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            raise ValueError(f"{path} line {number}: unparsed {line.strip()!r}")
        port, direction, clock, kind, edge, nominal, derated = words
        entry = ports.setdefault(port, {"direction": direction, "clock": clock, "values": {}})
        if kind == "source":
            continue
        entry["values"][(kind, edge)] = (None if nominal == "none" else float(nominal),
                                         None if derated == "none" else float(derated))
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def numbers(text):
    return [float(word) for word in text.replace(" ", "").split(",") if word]


def interpolate(index, values, load):
    if not index[0] <= load <= index[-1]:
        raise ValueError(f"load {load} outside the index {index[0]} to {index[-1]}")
    segment = max(i for i in range(len(index) - 1) if index[i] <= load)
    fraction = (load - index[segment]) / (index[segment + 1] - index[segment])
    return values[segment] + fraction * (values[segment + 1] - values[segment])


# Values are rounded away from the optimistic side to the five decimals of the model.
def round_up(value):
    return math.ceil(round(value * 1e5, 6)) / 1e5


def round_down(value):
    return math.floor(round(value * 1e5, 6)) / 1e5


def block_value(ports, port, kind, edge):
    entry = ports.get(port)
    if entry is None:
        raise ValueError(f"{port}: no block timing")
    nominal, derated = entry["values"].get((kind, edge), (None, None))
    if derated is None or nominal is None:
        raise ValueError(f"{port}: the model has a {kind} arc on {edge} where the block has no path")
    return nominal, derated


def write_view(model_path, ports, load, corner, view):
    lines = open(model_path).read().split("\n")
    used = set()
    pin = capacitance = related = timing_type = None
    pending = None
    for number, line in enumerate(lines):
        if match := re.match(r"^library \((\w+)\) \{$", line):
            if match.group(1) != f"cmc_{corner}":
                raise ValueError(f"{model_path}: library {match.group(1)}, expected cmc_{corner}")
            lines[number] = f"library (cmc_{corner}_{view}) {{"
        elif match := re.match(r'^\s*pin\("(.+)"\) \{$', line):
            pin, capacitance = match.group(1), None
        elif match := re.match(r"^\s*capacitance : (\S+);$", line):
            capacitance = float(match.group(1))
        elif re.match(r"^\s*timing\(\) \{$", line):
            related = timing_type = None
        elif match := re.match(r'^\s*related_pin : "(\S+)";$', line):
            related = match.group(1)
        elif match := re.match(r"^\s*timing_type : (\w+);$", line):
            timing_type = match.group(1)
        elif match := re.match(r"^\s*(rise|fall)_constraint\(scalar\) \{$", line):
            if timing_type not in KINDS:
                raise ValueError(f"{model_path} line {number + 1}: constraint under {timing_type}")
            pending = (KINDS[timing_type], match.group(1))
        elif match := re.match(r"^\s*cell_(rise|fall)\(\w+\) \{$", line):
            if timing_type == "rising_edge":
                pending = (CLOCK_TO_OUTPUT[view], match.group(1))
            elif timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
                raise ValueError(f"{model_path} line {number + 1}: delay table under {timing_type}")
        elif pending and (match := re.match(r'^(\s*)values\("([^"]*)"\);$', line)):
            kind, edge = pending
            pending = None
            if ports.get(pin, {}).get("clock") != related:
                raise ValueError(f"{pin}: arc related to {related}, the SDC times it on "
                                 f"{ports.get(pin, {}).get('clock')}")
            nominal, derated = block_value(ports, pin, kind, edge)
            used.add((pin, kind, edge))
            indent, text = match.groups()
            if kind in ("setup", "hold"):
                lines[number] = f'{indent}values("{round_up(derated):.5f}");'
                continue

            # The table keeps the model's dependence on the load, scaled by the derate that the block's own
            # figure shows, and is moved to give that figure at the specification's load.
            index_line = lines[number - 1]
            index_match = re.match(r'^\s*index_1\("([^"]*)"\);$', index_line)
            if not index_match or capacitance is None:
                raise ValueError(f"{model_path} line {number + 1}: no index or pin capacitance before the table")
            index = numbers(index_match.group(1))
            values = numbers(text)
            if len(index) != len(values):
                raise ValueError(f"{model_path} line {number + 1}: {len(index)} indices, {len(values)} values")
            at_load = interpolate(index, values, capacitance + load)
            scale = derated / nominal
            rounding = round_up if view == "max" else round_down
            table = [rounding(derated + scale * (value - at_load)) for value in values]
            lines[number] = f'{indent}values("{",".join(f"{value:.5f}" for value in table)}");'

    missing = sorted(f"{port} {kind} {edge}" for port, entry in ports.items()
                     for (kind, edge), (nominal, derated) in entry["values"].items()
                     if derated is not None and kind in ("setup", "hold", CLOCK_TO_OUTPUT[view])
                     and (port, kind, edge) not in used)
    if missing:
        raise ValueError(f"{model_path}: no arc for {len(missing)} block values: {', '.join(missing[:8])}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="write_timing_model's Liberty")
    parser.add_argument("--timing", required=True, help="the block's timing from handoff_timing.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load in pF")
    parser.add_argument("--min", required=True, help="Liberty to write for early analysis")
    parser.add_argument("--max", required=True, help="Liberty to write for late analysis")
    options = parser.parse_args()

    try:
        ports = read_timing(options.timing)
        for view, path in (("min", options.min), ("max", options.max)):
            text = write_view(options.model, ports, options.load, options.corner, view)
            with open(path, "w") as output:
                output.write(text)
    except (OSError, ValueError) as error:
        print(f"handoff_views: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
