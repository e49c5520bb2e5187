import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
CLOCKS = ["clk"] * 15 + ["pclk"]
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
TESTBENCH = Path(__file__).with_name("scan_shift.sv")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise CheckError(f"{path} does not end with endmodule after its last statement")

    instances = {}
    assigns = []
    module = None
    for statement in statements[:-1]:
        statement = statement.strip()
        if module is None:
            header = re.match(r"module\s+(\w+)\s*\(", statement)
            if not header:
                raise CheckError(f"{path} does not start with a module header")
            module = header.group(1)
            continue
        if re.match(r"(input|output|inout|wire)\s", statement):
            continue
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement, re.S)
        if assign:
            assigns.append((assign.group(1), assign.group(2)))
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise CheckError(f"{path} has a statement that is not parsed: {statement[:120]}")
        master, name, connections = instance.groups()
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        if re.sub(r"\.(\w+)\(([^()]*)\)|[,\s]", "", connections):
            raise CheckError(f"{path} has pin connections that are not parsed in {name}")
        instances[plain(name)] = (master, pins)
    return module, instances, assigns


# CHAIN TRACE
class Nets:
    def __init__(self, assigns):
        self.parent = {}
        for left, right in assigns:
            left = self.find(left)
            right = self.find(right)
            if left != right:
                self.parent[left] = right

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace_chains(instances, assigns):
    nets = Nets(assigns)
    scan_loads = {}
    buffer_loads = {}
    drivers = {}
    flops = set()
    for name, (master, pins) in instances.items():
        if "SCD" in pins:
            flops.add(name)
            scan_loads.setdefault(nets.find(pins["SCD"]), []).append(name)
        elif master.startswith(BUFFERS) and "A" in pins and "X" in pins:
            buffer_loads.setdefault(nets.find(pins["A"]), []).append(nets.find(pins["X"]))
        for output in ("X", "Y", "GCLK"):
            if output in pins:
                drivers[nets.find(pins[output])] = name
    scan_outputs = {}
    for chain in range(CHAINS):
        scan_outputs.setdefault(nets.find(f"scan_out[{chain}]"), []).append(chain)

    def clock_of(flop):
        net = nets.find(instances[flop][1]["CLK"])
        for _ in range(64):
            if net in ("clk", "pclk"):
                return net
            driver = drivers.get(net)
            if driver is None:
                return "unknown"
            master, pins = instances[driver]
            if master.startswith(BUFFERS + INVERTERS):
                net = nets.find(pins["A"])
            elif master.startswith(CLOCK_GATES):
                net = nets.find(pins["CLK"])
            else:
                return "unknown"
        return "unknown"

    # Buffers on a chain net, from the flow's repair or from port buffering, count as the net itself.
    def buffered(net):
        found = [net]
        for each in found:
            found.extend(output for output in buffer_loads.get(each, []) if output not in found)
        return found

    chains = []
    chained = set()
    for chain in range(CHAINS):
        net = nets.find(f"scan_in[{chain}]")
        members = []
        problem = None
        while problem is None:
            reached = buffered(net)
            loads = [load for each in reached for load in scan_loads.get(each, [])]
            ends = [end for each in reached for end in scan_outputs.get(each, [])]
            if ends and loads:
                problem = f"scan_out[{ends[0]}] and a scan input share one net"
            elif len(ends) > 1:
                problem = f"scan_out[{ends[0]}] and scan_out[{ends[1]}] share one net"
            elif ends:
                if ends[0] != chain:
                    problem = f"ends at scan_out[{ends[0]}]"
                break
            elif not loads:
                problem = "cut after " + (members[-1] if members else f"scan_in[{chain}]")
            elif len(loads) > 1:
                problem = f"forks into {loads[0]} and {loads[1]}"
            elif loads[0] in chained or loads[0] in members:
                problem = f"loops back to {loads[0]}"
            else:
                members.append(loads[0])
                net = nets.find(instances[loads[0]][1]["Q"])
        chained.update(members)
        clocks = sorted(set(clock_of(flop) for flop in members))
        chains.append({"flops": members, "clocks": clocks, "problem": problem})
    return chains, flops - chained


# FLOW REPORT
def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        fields = re.fullmatch(r"chain (\d+) (\d+) (\S+) (\S+)", line)
        if not fields:
            raise CheckError(f"{path} has a line that is not parsed: {line}")
        chain = int(fields.group(1))
        if chain in lengths or chain >= CHAINS:
            raise CheckError(f"{path} lists chain {chain} twice or out of range")
        lengths[chain] = (int(fields.group(2)), plain(fields.group(3)), plain(fields.group(4)))
    if len(lengths) != CHAINS:
        raise CheckError(f"{path} lists {len(lengths)} chains, not {CHAINS}")
    return lengths


# SIMULATION
def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} stopped with code {result.returncode}, see {log}\n" + "\n".join(tail))


def simulate(netlist, liberty, macro_liberty, out, cycles, threads):
    cells = out / "cells.v"
    macros = out / "macros.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {liberty}; read_liberty -lib {macro_liberty}; "
         f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {macros}"],
        out / "cells.log")

    # A flat netlist raises lint warnings by the thousand, so they are switched off and the rest only logged.
    run(["verilator", "--binary", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"),
         str(TESTBENCH), str(netlist), str(cells), str(macros)],
        out / "build.log")

    bits = out / "bits.txt"
    bits.unlink(missing_ok=True)
    run([str(out / "obj" / "Vscan_shift_tb"), f"+cycles={cycles}", f"+bits={bits}"], out / "simulation.log")

    sent = {}
    seen = {}
    for line in bits.read_text().splitlines():
        fields = re.fullmatch(r"(scan_in|scan_out) (\d+) ([01]+)", line)
        if not fields or len(fields.group(3)) != cycles:
            raise CheckError(f"{bits} has a line that is not parsed: {line[:80]}")
        (sent if fields.group(1) == "scan_in" else seen)[int(fields.group(2))] = fields.group(3)
    if sorted(sent) != list(range(CHAINS)) or sorted(seen) != list(range(CHAINS)):
        raise CheckError(f"{bits} does not hold every chain")
    if len(set(sent.values())) != CHAINS:
        raise CheckError("two chains were given the same pattern")
    return sent, seen


def delay_of(sent, seen, minimum_overlap):
    for delay in range(len(sent) - minimum_overlap + 1):
        if seen[delay:] == sent[:len(sent) - delay]:
            return delay
    return None


# CHECK
def check(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    module, instances, assigns = read_netlist(arguments.netlist)
    if module != "cmc":
        raise CheckError(f"{arguments.netlist} holds module {module}, not cmc")
    chains, unchained = trace_chains(instances, assigns)
    report = read_report(arguments.report)
    traced = time.time()

    # The shift runs for twice the longest chain, so every chain returns at least that many bits.
    longest = max(length for length, first, last in report.values())
    cycles = 2 * longest
    sent, seen = simulate(Path(arguments.netlist).resolve(), arguments.liberty, arguments.macro_liberty,
                          out.resolve(), cycles, arguments.threads)
    simulated = time.time()

    failures = 0
    print(f"{'chain':>5} {'clock':>6} {'report':>7} {'netlist':>8} {'shift':>6} {'misses':>7}  result")
    for chain in range(CHAINS):
        length, first, last = report[chain]
        traced_chain = chains[chain]
        flops = traced_chain["flops"]
        clock = ",".join(traced_chain["clocks"]) or "none"
        misses = sum(seen[chain][cycle] != sent[chain][cycle - length] for cycle in range(length, cycles))
        delay = delay_of(sent[chain], seen[chain], cycles - longest)
        problems = []
        if traced_chain["problem"]:
            problems.append(traced_chain["problem"])
        if len(flops) != length:
            problems.append(f"netlist has {len(flops)} flops, report {length}")
        elif flops and (flops[0] != first or flops[-1] != last):
            problems.append("first or last flop differs from the report")
        if clock != CLOCKS[chain]:
            problems.append(f"clocked by {clock}, not {CLOCKS[chain]}")
        if delay != length:
            problems.append("scan_out does not return scan_in at the report length")
        if problems:
            failures += 1
        result = "FAIL " + ", ".join(problems) if problems else "PASS"
        shift = "none" if delay is None else str(delay)
        print(f"{chain:>5} {clock:>6} {length:>7} {len(flops):>8} {shift:>6} {misses:>7}  {result}")

    outside = f"{len(unchained)} scan flop{'s' if len(unchained) > 1 else ''} on no chain"
    if unchained:
        print(f"FAIL {outside}, first {sorted(unchained)[0]}")
    total = sum(len(each["flops"]) for each in chains) + len(unchained)
    shortest = min(length for length, first, last in report.values())
    print(f"{len(instances)} cells, {total} scan flops, {cycles} shift cycles at 40 ns, "
          f"trace {traced - started:.1f} s, cell models, build and shift {simulated - traced:.1f} s")
    if failures or unchained:
        print(f"FAIL {failures} of {CHAINS} chains" + (f", {outside}" if unchained else ""))
        return 1
    print(f"PASS {CHAINS} chains of {shortest} to {longest} flops")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("out")
parser.add_argument("--liberty", required=True)
parser.add_argument("--macro-liberty", required=True)
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()
try:
    sys.exit(check(arguments))
except (CheckError, OSError, KeyError) as error:
    print(f"scan_shift: {error}")
    print("FAIL")
    sys.exit(1)
