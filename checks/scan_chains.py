# Scan chains of a stitched netlist, traced from scan_in to scan_out
import re
import sys
from collections import Counter

from netlist import Netlist, fail, sequential_types

CHECK = "scan_shift"
MAX_CHAINS = 16
MAX_LENGTH = 650
netlist = Netlist(sys.argv[1], sys.argv[2], CHECK)
include = sys.argv[3]
sequential = sequential_types(CHECK)
cells = netlist.cells


def kind(name):
    cell_type = cells[name]["type"]
    if re.match(r"(INV|CKINV)", cell_type):
        return "inverter"
    if re.match(r"(BUF|HB)", cell_type):
        return "buffer"
    if cell_type.startswith("SDF"):
        return "scan flop"
    if cell_type.startswith("DFF"):
        return "flop"
    return "other"


def single_output(name):
    outputs = netlist.outputs(name)
    if len(outputs) != 1:
        fail(CHECK, f"{name} has {len(outputs)} output bits")
    return outputs[0]


# The first stage of a clock-domain synchronizer (tpe_sync) is left off the
# chains, with its SI on its own D so that it captures alike in both modes.
def held_out(name):
    connections = cells[name]["connections"]
    return connections["SI"] == connections["D"] and re.search(r"\.u_sync_\w+\.stage1\b", name) is not None


# Scan path: from a net through buffers and inverters only, to SI pins and
# scan_out ports. Functional loads on the way are left alone.
def scan_successors(bit):
    found = []
    stack = [(bit, 0)]
    while stack:
        bit, inversions = stack.pop()
        for name, pin, index in netlist.loads.get(bit, []):
            if kind(name) in ("buffer", "inverter") and pin == "A":
                stack.append((single_output(name), inversions + (kind(name) == "inverter")))
            elif kind(name) == "scan flop" and pin == "SI" and not held_out(name):
                found.append((name, inversions))
        if bit in netlist.port_of_bit:
            port, index, direction = netlist.port_of_bit[bit]
            if port == "scan_out":
                found.append((f"scan_out[{index}]", inversions))
    return found


# flops whose D a net reaches through buffers and inverters
def flops_behind(bit):
    found = []
    stack = [bit]
    while stack:
        bit = stack.pop()
        for name, pin, index in netlist.loads.get(bit, []):
            if kind(name) in ("buffer", "inverter") and pin == "A":
                stack.append(single_output(name))
            elif kind(name) in ("flop", "scan flop") and pin == "D":
                found.append(name)
    return found


# source clock port of a clock pin, through buffers, inverters and clock gates
def clock_root(bit):
    while True:
        if bit in netlist.port_of_bit and netlist.port_of_bit[bit][2] == "input":
            return netlist.port_of_bit[bit][0]
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return "undriven"
        name = driver[0]
        cell = cells[name]
        if kind(name) in ("buffer", "inverter"):
            bit = cell["connections"]["A"][0]
        elif cell["type"].startswith("ICG"):
            bit = cell["connections"]["CLK"][0]
        else:
            return f"{name} ({cell['type']})"


# reset synchronizers: two plain flops behind each reset pin, never scanned
synchronizer = []
for port in ("core_rst_n", "fab_rst_n"):
    first = flops_behind(netlist.port_bits(port, CHECK)[0])
    if len(first) != 1:
        fail(CHECK, f"{port} reaches the D pin of {len(first)} flops, not one synchronizer first stage")
    second = flops_behind(netlist.outputs(first[0])[0])
    if len(second) != 1:
        fail(CHECK, f"the synchronizer first stage {first[0]} feeds {len(second)} flops, not one second stage")
    synchronizer += first + second

# chains
problems = []
chains = {}
on_chain = set()
for index, bit in enumerate(netlist.port_bits("scan_in", CHECK)):
    if not netlist.loads.get(bit):
        continue
    members = []
    inversions = 0
    clocks = Counter()
    step = scan_successors(bit)
    while True:
        if len(step) != 1:
            where = members[-1] if members else f"scan_in[{index}]"
            problems.append(f"chain {index}: {where} leads to {len(step)} scan inputs or outputs, not one")
            break
        name, inverters = step[0]
        inversions += inverters
        if name.startswith("scan_out["):
            if name != f"scan_out[{index}]":
                problems.append(f"chain {index} ends at {name}")
            break
        if name in on_chain:
            problems.append(f"chain {index} meets {name} a second time")
            break
        on_chain.add(name)
        members.append(name)
        inversions += 1
        clocks[clock_root(cells[name]["connections"]["CLK"][0])] += 1
        step = scan_successors(cells[name]["connections"]["QN"][0])
    if members:
        chains[index] = (len(members), inversions % 2, clocks)
    else:
        problems.append(f"chain {index} holds no scan flop")

# every flop on a chain
flops = [name for name in cells if kind(name) in ("flop", "scan flop")]
held = [name for name in flops if kind(name) == "scan flop" and held_out(name)]
off_chain = [name for name in flops if name not in on_chain and name not in synchronizer and name not in held]
other_sequential = Counter(cells[name]["type"] for name in cells
                           if cells[name]["type"] in sequential and kind(name) not in ("flop", "scan flop")
                           and not cells[name]["type"].startswith("ICG"))
for name in off_chain[:10]:
    problems.append(f"{name} ({cells[name]['type']}) is on no chain")
if len(off_chain) > 10:
    problems.append(f"{len(off_chain) - 10} more flops are on no chain")
for cell_type, count in other_sequential.items():
    problems.append(f"{count} cells of {cell_type}, a sequential cell that no chain takes")
if len(chains) > MAX_CHAINS:
    problems.append(f"{len(chains)} chains, more than {MAX_CHAINS}")
if not chains:
    problems.append("no chain from any scan_in")
for index, (length, parity, clocks) in sorted(chains.items()):
    print(f"chain {index:2}: {length:4} flops, {'inverting' if parity else 'non-inverting'}, clocks {dict(clocks)}")
    if length > MAX_LENGTH:
        problems.append(f"chain {index} holds {length} flops, more than {MAX_LENGTH}")
    if len(clocks) != 1 or next(iter(clocks)) not in ("core_clk", "fab_clk"):
        problems.append(f"chain {index} is not clocked by one clock port: {dict(clocks)}")
print(f"scan flops on chains: {len(on_chain)}, synchronizer flops left out: {', '.join(synchronizer + held)}")

for problem in problems:
    print(problem)
if problems:
    fail(CHECK, f"{len(problems)} problems in the chain structure")

# chain table for the testbench
with open(include, "w") as table:
    lengths = ", ".join(str(chains[index][0]) if index in chains else "0" for index in range(16))
    inverts = ", ".join(str(chains[index][1]) if index in chains else "0" for index in range(16))
    table.write(f"localparam int CHAINS = {len(chains)};\n")
    table.write(f"localparam int LENGTH [16] = '{{{lengths}}};\n")
    table.write(f"localparam bit INVERT [16] = '{{{inverts}}};\n")
print(f"chains: {len(chains)}, longest {max(length for length, parity, clocks in chains.values())} flops")
