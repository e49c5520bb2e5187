#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_cell_antennas(paths):
    gate = {}
    diffusion = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    gate.setdefault((macro, pin), 0.0)
                    diffusion.setdefault((macro, pin), 0.0)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gate[(macro, pin)] += float(words[1])
                elif pin and words[0] == "ANTENNADIFFAREA":
                    diffusion[(macro, pin)] += float(words[1])
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--port-loads", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    gate, diffusion = read_cell_antennas(options.cell_lef)

    # AREAS PER PORT
    port_gate = defaultdict(float)
    port_diffusion = defaultdict(float)
    empty_ports = []
    unknown = set()
    with open(options.port_loads) as loads:
        for line in loads:
            port, direction, instance, master, pin = line.split()
            if instance == "-":
                empty_ports.append(port)
                continue
            if (master, pin) not in gate:
                unknown.add(f"{master}/{pin}")
                continue
            port_gate[port] += gate[(master, pin)]
            port_diffusion[port] += diffusion[(master, pin)]
    if unknown:
        print("ERROR no LEF pin for " + ", ".join(sorted(unknown)))
        return 1

    # PIN STATEMENTS
    # Antenna statements go ahead of the pin's first PORT, after USE.
    written = set()
    output = []
    pin = None
    with open(options.abstract) as abstract:
        for line in abstract:
            output.append(line)
            match = re.match(r"\s*PIN (\S+)", line)
            if match:
                pin = match.group(1)
                continue
            if pin and re.match(r"\s*USE SIGNAL ;", line):
                if port_diffusion[pin] > 0:
                    output.append(f"    ANTENNADIFFAREA {port_diffusion[pin]:.4f} ;\n")
                if port_gate[pin] > 0:
                    output.append("    ANTENNAMODEL OXIDE1 ;\n")
                    output.append(f"    ANTENNAGATEAREA {port_gate[pin]:.4f} ;\n")
                written.add(pin)
                pin = None
    with open(options.output, "w") as lef:
        lef.writelines(output)

    missing = sorted(set(port_gate) - written)
    if missing:
        print("ERROR ports missing from the abstract: " + ", ".join(missing))
        return 1
    bare = sorted(port for port in written if port_gate[port] == 0 and port_diffusion[port] == 0)
    print(f"antenna areas on {len(written) - len(bare)} of {len(written)} signal pins")
    for port in bare:
        reason = "no cell inside the block" if port in empty_ports else "no gate or diffusion on its cells"
        print(f"  {port}: none, {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
