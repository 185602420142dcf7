import argparse
import gzip
import json
import random
import re
import sys
from collections import Counter
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
PATTERNS = 4096
BLOCKS = 64
MODES = (0.0, 1.0, 0.5, 0.5, 0.03, 0.97)
MASK = (1 << PATTERNS) - 1


# CELL FUNCTIONS

def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell:
                    functions[(cell, pin)] = found.group(1)
    return functions


def compile_function(text):
    # Liberty's sum of products in Python integer operators, one bit per pattern.
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(f"({expression}) & MASK", text, "eval")


# NETLIST

class Module:
    def __init__(self, modules, name):
        self.name = name
        self.body = modules[name]
        self.cells = self.body["cells"]
        self.drivers = {}
        self.loads = {}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][pin] == "output":
                        self.drivers[bit] = ("cell", cell_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin))
        for port_name, port in self.body["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", port_name, index)
        self.names = {}
        for net_name, net in self.body["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, (net_name, index, len(net["bits"])))

    def is_leaf(self, cell_name):
        return self.cells[cell_name]["type"].startswith(SEQUENTIAL)


def leaf_value(key, seed):
    # Every leaf gets the same patterns in both netlists. In each block of
    # patterns, all bits of one bus (a register or port name without its
    # index) share a mode, so that buses are often equal as words while their
    # neighbours differ, and wide compares and carries toggle.
    bus = re.sub(r"\[\d+\]", "", key)
    value = 0
    for block in range(BLOCKS):
        mode = random.Random(f"{seed}:{bus}:{block}").choice(MODES)
        rng = random.Random(f"{seed}:{key}:{block}")
        bits = 0
        for _ in range(PATTERNS // BLOCKS):
            bits = bits << 1 | (rng.random() < mode)
        value |= bits << (block * (PATTERNS // BLOCKS))
    return value


class Simulation:
    def __init__(self, module, functions, seed):
        self.module = module
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def value(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.module.drivers.get(current)
            if driver is None:
                raise ValueError(f"{self.module.name}: bit {current} has no driver")
            if driver[0] == "port":
                self.values[current] = leaf_value(f"port {driver[1]} {driver[2]}", self.seed)
                stack.pop()
                continue
            _, cell_name, pin = driver
            cell = self.module.cells[cell_name]
            if self.module.is_leaf(cell_name):
                self.values[current] = leaf_value(f"cell {cell_name} {pin}", self.seed)
                stack.pop()
                continue
            if cell["type"].startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            if cell["type"].startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            inputs = {p: b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
            pending = [b for b in inputs.values() if not isinstance(b, str) and b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            key = (cell["type"], pin)
            if key not in self.compiled:
                if key not in self.functions:
                    raise ValueError(f"no Liberty function for {cell['type']}/{pin}")
                self.compiled[key] = compile_function(self.functions[key])
            names, code = self.compiled[key]
            scope = {name: self.value(inputs[name]) for name in names}
            scope["MASK"] = MASK
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[bit]


# STRUCTURE
# Equal shapes mean the same cells in the same connection down to registers,
# ports and constants, so the nets are equal by construction.

class Shapes:
    def __init__(self, module, table):
        self.module = module
        self.table = table
        self.memo = {}
        self.bit_of = {}

    def of(self, bit):
        if isinstance(bit, str):
            return self.table.setdefault(("const", bit), len(self.table))
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.module.drivers.get(current)
            if driver is None:
                key = ("undriven", current)
            elif driver[0] == "port":
                key = driver
            else:
                _, cell_name, pin = driver
                cell = self.module.cells[cell_name]
                if self.module.is_leaf(cell_name):
                    key = ("leaf", cell_name, pin)
                elif cell["type"].startswith(("TIEHI", "TIELO")):
                    key = ("const", "1" if cell["type"].startswith("TIEHI") else "0")
                else:
                    inputs = [(p, b[0]) for p, b in sorted(cell["connections"].items())
                              if cell["port_directions"][p] == "input"]
                    pending = [b for _, b in inputs if not isinstance(b, str) and b not in self.memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    key = (cell["type"], pin, tuple((p, self.of(b)) for p, b in inputs))
            shape = self.table.setdefault(key, len(self.table))
            self.memo[current] = shape
            self.bit_of.setdefault(shape, current)
            stack.pop()
        return self.memo[bit]


# HIERARCHY
# A port bit of the changed unit is traced in the top module to the cell that
# drives it, which has the same instance path in the database.

def port_driver(modules, top, unit_instance, port, index):
    top_module = modules[top]
    bit = top_module["cells"][unit_instance]["connections"][port][index]
    if isinstance(bit, str):
        return ("const", bit)
    for instance, cell in top_module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" and bit in bits:
                child = modules.get(cell["type"])
                if child is None:
                    return ("driver", instance, pin)
                inner = Module(modules, cell["type"])
                inner_bit = child["ports"][pin]["bits"][bits.index(bit)]
                driver = inner.drivers.get(inner_bit)
                while driver is not None and driver[0] == "cell" and inner.cells[driver[1]]["type"].startswith("BUF"):
                    driver = inner.drivers.get(inner.cells[driver[1]]["connections"]["A"][0])
                if driver is None or driver[0] != "cell":
                    raise ValueError(f"{instance}.{pin} is not driven by a cell")
                return ("driver", f"{instance}/{driver[1]}", driver[2])
    for port_name, top_port in top_module["ports"].items():
        if top_port["direction"] == "input" and bit in top_port["bits"]:
            if len(top_port["bits"]) == 1:
                return ("port", port_name)
            return ("port", f"{port_name}[{top_port['bits'].index(bit)}]")
    raise ValueError(f"{unit_instance}.{port}[{index}] has no driver in {top}")


# PATCH

def structure(module):
    if module is None:
        return None
    cells = {name: (cell["type"], cell["connections"]) for name, cell in module["cells"].items()}
    return module["ports"], cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the database, as JSON")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL, as JSON")
    parser.add_argument("--top", default="osd_part")
    parser.add_argument("--unit", required=True, help="instance of the changed unit in the top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    frozen_modules = json.loads(Path(arguments.frozen).read_text())["modules"]
    patched_modules = json.loads(Path(arguments.patched).read_text())["modules"]
    unit_type = frozen_modules[arguments.top]["cells"][arguments.unit]["type"]
    if patched_modules[arguments.top]["cells"][arguments.unit]["type"] != unit_type:
        sys.exit(f"{arguments.unit} has another module in the patched netlist")
    for name in frozen_modules:
        if name != unit_type and structure(frozen_modules[name]) != structure(patched_modules.get(name)):
            sys.exit(f"module {name} differs outside {arguments.unit}, which this patch does not cover")

    frozen = Module(frozen_modules, unit_type)
    patched = Module(patched_modules, unit_type)

    # Registers, clock gates and SRAMs are the cut points, matched by name.
    leaves = sorted(name for name in patched.cells if patched.is_leaf(name))
    missing = [name for name in leaves if name not in frozen.cells]
    if missing or sorted(name for name in frozen.cells if frozen.is_leaf(name)) != leaves:
        sys.exit(f"registers differ between the netlists, first {missing[:5]}")

    # Frozen nets by structure. A net that a cell drives is preferred to a port.
    shapes = {}
    frozen_shapes = Shapes(frozen, shapes)
    patched_shapes = Shapes(patched, shapes)
    frozen_nets = {}
    for bit, driver in frozen.drivers.items():
        shape = frozen_shapes.of(bit)
        if shape not in frozen_nets or frozen_nets[shape][0] == "port":
            frozen_nets[shape] = driver

    # Placement repair removes buffers and ties get new cells, so a frozen
    # net is named by the driver ahead of its buffers, and a tie by its value.
    def frozen_reference(driver):
        while driver[0] == "cell" and frozen.cells[driver[1]]["type"].startswith("BUF"):
            bit = frozen.cells[driver[1]]["connections"]["A"][0]
            if isinstance(bit, str):
                return ("const", bit)
            driver = frozen.drivers[bit]
        if driver[0] == "cell" and frozen.cells[driver[1]]["type"].startswith(("TIEHI", "TIELO")):
            return ("const", "1" if frozen.cells[driver[1]]["type"].startswith("TIEHI") else "0")
        if driver[0] == "cell":
            return ("driver", f"{arguments.unit}/{driver[1]}", driver[2])
        return port_driver(frozen_modules, arguments.top, arguments.unit, driver[1], driver[2])

    # CHANGED SINKS
    # A sink is rewired unless its whole fan-in cone has the same structure in
    # both netlists. Some of them keep their function, which costs cells but
    # needs no proof.
    sinks = []
    for name in leaves:
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or isinstance(bits[0], str):
                continue
            old_bits = frozen.cells[name]["connections"][pin]
            if patched_shapes.of(bits[0]) != frozen_shapes.of(old_bits[0]):
                sinks.append((name, pin, bits[0]))
    for port_name, port in patched.body["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                old_bit = frozen.body["ports"][port_name]["bits"][index]
                if patched_shapes.of(bit) != frozen_shapes.of(old_bit):
                    sys.exit(f"output {port_name}[{index}] of {arguments.unit} changes, which this patch does not cover")

    # NEW CELLS
    # From each changed sink back through the patched netlist, down to nets
    # that the frozen netlist already has.
    new_cells = {}
    new_nets = {}
    references = {}
    frozen_bits = {}

    def reference(bit):
        if isinstance(bit, str):
            return ("const", bit)
        if bit in references:
            return references[bit]
        driver = patched.drivers[bit]
        shape = patched_shapes.of(bit)
        if shape in frozen_nets:
            result = frozen_reference(frozen_nets[shape])
            frozen_bits[bit] = frozen_shapes.bit_of[shape]
        else:
            result = ("new", f"{arguments.unit}/eco_net_{len(new_nets)}")
            new_nets[bit] = result[1]
            new_cells[driver[1]] = None
        references[bit] = result
        return result

    work = [bit for _, _, bit in sinks]
    seen = set()
    while work:
        bit = work.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        if reference(bit)[0] != "new":
            continue
        cell = patched.cells[patched.drivers[bit][1]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                work.append(bits[0])

    # CHECK
    # The frozen netlist with the patch applied must give every changed sink
    # the patched netlist's value on the random patterns. This catches a
    # wrong pin or net in the patch, and is no proof of equivalence.
    functions = read_functions(arguments.liberty)
    frozen_simulation = Simulation(frozen, functions, arguments.seed)
    patched_simulation = Simulation(patched, functions, arguments.seed)
    applied = {}

    def applied_value(bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in frozen_bits:
            return frozen_simulation.value(frozen_bits[bit])
        if bit in applied:
            return applied[bit]
        _, cell_name, pin = patched.drivers[bit]
        cell = patched.cells[cell_name]
        names, code = compile_function(functions[(cell["type"], pin)])
        scope = {name: applied_value(cell["connections"][name][0]) for name in names}
        scope["MASK"] = MASK
        applied[bit] = eval(code, {}, scope)
        return applied[bit]

    sys.setrecursionlimit(20000)
    for name, pin, bit in sinks:
        if applied_value(bit) != patched_simulation.value(bit):
            sys.exit(f"patch check: {name}/{pin} differs from the patched netlist")
    changed = sum(patched_simulation.value(bit) != frozen_simulation.value(frozen.cells[name]["connections"][pin][0])
                  for name, pin, bit in sinks)

    # TCL PATCH
    lines = ["# generated by flow/eco/netlist_patch.py", "set eco_cells {"]
    for cell_name in sorted(new_cells):
        lines.append(f"  {{{arguments.unit}/eco_{cell_name.lstrip(chr(92))} {patched.cells[cell_name]['type']}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for cell_name in sorted(new_cells):
        cell = patched.cells[cell_name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "input":
                target = reference(bits[0])
            elif bits[0] in new_nets:
                target = ("new", new_nets[bits[0]])
            else:
                continue
            lines.append(f"  {{{arguments.unit}/eco_{cell_name.lstrip(chr(92))} {pin} {{{' '.join(map(str, target))}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for name, pin, bit in sinks:
        lines.append(f"  {{{{{arguments.unit}/{name}}} {pin} {{{' '.join(map(str, reference(bit)))}}}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    # REPORT
    kinds = Counter(patched.cells[name]["type"] for name in new_cells)
    sink_groups = Counter(re.sub(r"\[.*", "", name) + "/" + pin for name, pin, _ in sinks)
    report = [
        f"frozen unit cells        {len(frozen.cells)}",
        f"patched unit cells       {len(patched.cells)}",
        f"rewired sinks            {len(sinks)}",
        f"sinks whose value changes on the patterns {changed}",
        f"new cells                {len(new_cells)}",
        f"new nets                 {len(new_nets)}",
        "sinks by register and pin:",
    ]
    report += [f"  {name:40s} {count}" for name, count in sorted(sink_groups.items())]
    report.append("new cells by type:")
    report += [f"  {name:40s} {count}" for name, count in sorted(kinds.items())]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
