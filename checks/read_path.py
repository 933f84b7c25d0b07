# Test logic between the macros' read data and their first flops
import sys
from collections import Counter

from netlist import Netlist, fail, is_macro, sequential_types

CHECK = "read_path"
sys.setrecursionlimit(100000)
netlist = Netlist(sys.argv[1], sys.argv[2], CHECK)
sequential = sequential_types(CHECK)
cells = netlist.cells


def combinational(name):
    cell_type = cells[name]["type"]
    return cell_type not in sequential and not is_macro(cell_type)


# test cone
# Sources are the test pins and the outputs of the MBIST controller's
# registers (sequential cells named u_mbist.*). The cone spreads through
# combinational cells and stops at every flop, latch, clock gate and macro.
sources = []
for port in ("scan_en", "test_mode", "mbist_mode"):
    sources += netlist.port_bits(port, CHECK)
mbist_registers = [name for name, cell in cells.items() if name.startswith("u_mbist.") and cell["type"] in sequential]
if not mbist_registers:
    fail(CHECK, "no MBIST controller register (u_mbist.*) in the netlist")
for name in mbist_registers:
    sources += netlist.outputs(name)

cone = set(sources)
test_cells = set()
stack = list(sources)
while stack:
    bit = stack.pop()
    for name, pin, index in netlist.loads.get(bit, []):
        if name in test_cells or not combinational(name):
            continue
        test_cells.add(name)
        for output in netlist.outputs(name):
            if output not in cone:
                cone.add(output)
                stack.append(output)

# read paths
# levels[cell] is the most combinational cells from this one, itself
# included, to a sequential cell or an output port.
levels = {}
deeper = {}
visiting = set()
endpoints = Counter()
scan_pin_hits = []


def end_at(bit, origin):
    best = (0, None)
    for name, pin, index in netlist.loads.get(bit, []):
        if combinational(name):
            depth = trace(name)
            if depth > best[0]:
                best = (depth, name)
        else:
            endpoints[(cells[name]["type"], pin)] += 1
            if pin in ("SI", "SE"):
                scan_pin_hits.append(f"{origin} reaches {name}/{pin}")
    if bit in netlist.port_of_bit:
        endpoints[("port", netlist.port_of_bit[bit][0])] += 1
    return best


def trace(name):
    if name in levels:
        return levels[name]
    if name in visiting:
        fail(CHECK, f"combinational loop through {name}")
    visiting.add(name)
    best = (0, None)
    for output in netlist.outputs(name):
        best = max(best, end_at(output, name), key=lambda item: item[0])
    visiting.discard(name)
    levels[name] = best[0] + 1
    deeper[name] = best[1]
    return levels[name]


macros = sorted(name for name, cell in cells.items() if is_macro(cell["type"]))
if not macros:
    fail(CHECK, "no SRAM macro in the netlist")
bits = 0
unloaded = 0
worst = {}
for macro in macros:
    connections = cells[macro]["connections"]
    if "rd_out" not in connections:
        fail(CHECK, f"{macro} has no rd_out pin")
    for index, bit in enumerate(connections["rd_out"]):
        bits += 1
        if isinstance(bit, str) or bit not in netlist.loads:
            unloaded += 1
            continue
        depth, first = end_at(bit, f"{macro}/rd_out[{index}]")
        macro_type = cells[macro]["type"]
        if depth >= worst.get(macro_type, (-1,))[0]:
            worst[macro_type] = (depth, f"{macro}/rd_out[{index}]", first)

# results
on_paths = set(levels)
violations = sorted(on_paths & test_cells)
print(f"macros {len(macros)}, read data bits {bits}, unloaded {unloaded}")
print(f"test cone: {len(mbist_registers)} MBIST registers and 3 test pins reach {len(test_cells)} cells")
print(f"cells on read paths: {len(on_paths)}")
for (cell_type, pin), count in sorted(endpoints.items()):
    print(f"  first stage {cell_type}/{pin}: {count}")
for macro_type, (depth, origin, first) in sorted(worst.items()):
    chain = []
    while first:
        chain.append(f"{first} ({cells[first]['type']})")
        first = deeper[first]
    print(f"most levels behind {macro_type}: {depth}, from {origin}")
    for step in chain:
        print(f"  {step}")
for name in violations[:20]:
    pins = [pin for pin, bits_in in cells[name]["connections"].items()
            if cells[name]["port_directions"][pin] == "input" and any(bit in cone for bit in bits_in)]
    print(f"test logic on a read path: {name} ({cells[name]['type']}), test cone on {', '.join(pins)}")
for hit in scan_pin_hits[:20]:
    print(f"read data into a scan pin: {hit}")

max_levels = max(depth for depth, origin, first in worst.values())
if violations or scan_pin_hits:
    fail(CHECK, f"test cells {len(violations)}, scan pins {len(scan_pin_hits)} on the read paths of {len(macros)} macros, "
         f"at most {max_levels} levels of logic")
print(f"{CHECK}: PASS, no test logic between the read data of {len(macros)} macros and their first flops, "
      f"at most {max_levels} levels of logic")
