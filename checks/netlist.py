# Flat netlist graph from a Yosys JSON file
import glob
import json
import os
import re
import sys


def fail(check, message):
    print(f"{check}: FAIL, {message}")
    sys.exit(1)


# Every cell of the kit's SEQ libraries is sequential (flops, latches, clock
# gates), and so is every SRAM macro.
def sequential_types(check):
    pattern = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_*.lib")
    names = set()
    for path in glob.glob(pattern):
        with open(path) as library:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library.read(), re.M))
    if not names:
        fail(check, f"no sequential cells found in {pattern}")
    return names


def is_macro(cell_type):
    return cell_type.startswith("fakeram")


class Netlist:
    def __init__(self, path, top, check):
        with open(path) as source:
            modules = json.load(source)["modules"]
        if top not in modules:
            fail(check, f"{top} is not in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = {}
        self.port_of_bit = {}
        for name, port in module["ports"].items():
            self.ports[name] = port
            for index, bit in enumerate(port["bits"]):
                self.port_of_bit[bit] = (name, index, port["direction"])

        # drivers and loads by bit; constants are strings in the JSON
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                fail(check, f"cell {name} of type {cell['type']} has no known pins")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            fail(check, f"net bit {bit} has two drivers")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver.setdefault(bit, ("port", name, index))

    def port_bits(self, name, check):
        if name not in self.ports:
            fail(check, f"the netlist has no port {name}")
        return self.ports[name]["bits"]

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                for bit in bits if not isinstance(bit, str)]

    def inputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"
                for bit in bits if not isinstance(bit, str)]
