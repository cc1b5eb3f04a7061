#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BOUNDARY = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL|ICG|TIE|fakeram|fakeregfile)")
MACRO_OUTPUT = re.compile(r"^(rd_out|rdata_out)")
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
PATTERNS = 8192


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    msb, lsb = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        cell_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell_pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                connection = connection.strip()
                if connection.startswith("{"):
                    parts = [plain(part) for part in re.findall(r"\\\S+|[^\s,{}]+", connection[1:-1])]
                    for bit, net in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = net
                elif connection:
                    pins[pin] = plain(connection)
            self.cells[plain(name)] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def boundary(self, name):
        return BOUNDARY.match(self.cells[name][0]) is not None

    # Each net's value under random patterns, with registers, ports and macros
    # as free inputs named alike in both netlists. Cones whose values differ
    # are changed. Unequal functions that agree on every pattern are left to
    # the sign-off command's equivalence proof, which fails on them.
    def value(self, net, functions, free):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.inputs:
                self.values[current] = free("port:" + current)
                stack.pop()
                continue
            if current not in self.driver:
                sys.exit(f"eco_cones: net {current} has no driver")
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            if self.boundary(cell):
                if master.startswith("TIEHI"):
                    self.values[current] = (1 << PATTERNS) - 1
                elif master.startswith("TIELO"):
                    self.values[current] = 0
                else:
                    self.values[current] = free(f"register:{cell}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in functions:
                sys.exit(f"eco_cones: no Liberty function for {master} pin {pin}")
            mask = (1 << PATTERNS) - 1
            self.values[current] = eval(functions[(master, pin)], {}, {p: self.values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return self.values[net]

    # combinational cells between a net and the registers, ports, macros and
    # the nets that release 1.0 already has
    def cone(self, net, reused=()):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in self.inputs or current in reused:
                continue
            seen.add(current)
            cell, _ = self.driver[current]
            if self.boundary(cell):
                continue
            cells.append(cell)
            master, pins = self.cells[cell]
            stack.extend(n for p, n in pins.items() if not is_output(master, p))
        return cells

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.boundary(name) or master.startswith("TIE"):
                continue
            for pin, net in pins.items():
                if not is_output(master, pin):
                    points[f"{name}/{pin}"] = net
        for port in self.outputs:
            points["port:" + port] = port
        return points


def is_output(master, pin):
    if master.startswith(("fakeram", "fakeregfile")):
        return MACRO_OUTPUT.match(pin) is not None
    return pin in OUTPUT_PINS


# Liberty functions as Python expressions on integers used as bit vectors
def liberty_functions(folder):
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = expression
    if not functions:
        sys.exit(f"eco_cones: no Liberty functions in {folder}")
    return functions


def tcl(value):
    return "{" + value + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist that the database was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("output", help="Tcl lists for the ECO stage")
    parser.add_argument("--liberty", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"),
                        help="folder of the cells' Liberty files")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    functions = liberty_functions(arguments.liberty)
    patterns = {}
    generator = random.Random(1)

    def free(name):
        if name not in patterns:
            patterns[name] = generator.getrandbits(PATTERNS)
        return patterns[name]
    old_points = old.endpoints()
    new_points = new.endpoints()

    removed = sorted(set(old_points) - set(new_points))
    removed_cells = [point for point in removed if not point.startswith("port:")]
    if removed_cells:
        sys.exit("eco_cones: endpoints removed by the change: " + " ".join(removed_cells[:10]))

    new_registers = sorted(name for name in new.cells
                           if new.boundary(name) and not new.cells[name][0].startswith("TIE") and name not in old.cells)
    changed = []
    for point, net in sorted(new_points.items()):
        cell = point.split("/")[0]
        if cell in new_registers:
            continue
        if point not in old_points or old.value(old_points[point], functions, free) != new.value(net, functions, free):
            changed.append(point)

    # Release 1.0's nets by function. Buffers are left out, since the layout
    # flow removes and replaces them, so a net that only a buffer drives is
    # not reused.
    existing = {}
    for net, (cell, pin) in old.driver.items():
        master = old.cells[cell][0]
        if master.startswith(("BUF", "TIE")):
            continue
        existing.setdefault(old.value(net, functions, free), (cell, pin))
    all_ones = (1 << PATTERNS) - 1

    # each net of the change that release 1.0 has already, by its driver there
    reused = {}
    for net in list(new.driver):
        cell, _ = new.driver[net]
        if new.boundary(cell) and cell not in old.cells:
            continue
        found = existing.get(new.value(net, functions, free))
        if found and found[0] in old.cells and new.value(net, functions, free) not in (0, all_ones):
            reused[net] = found

    # cells to copy: every new register and the cones of the changed and new inputs
    copied = []
    for point, net in sorted(new_points.items()):
        if point in changed or point.split("/")[0] in new_registers:
            copied.extend(c for c in new.cone(net, reused) if c not in copied)

    # a net is new if a copied cell or a new register drives it
    created = set(copied) | set(new_registers)

    def reference(net):
        if net in new.inputs:
            return "port " + tcl(net)
        if net in reused:
            cell, pin = reused[net]
            return f"pin {tcl(database_name(cell))} {pin}"
        cell, pin = new.driver[net]
        if cell in created:
            return "new " + tcl(net)
        master = new.cells[cell][0]
        if master.startswith("TIE"):
            return "constant " + ("1" if master.startswith("TIEHI") else "0")
        return f"pin {tcl(database_name(cell))} {pin}"

    with open(arguments.output, "w") as stream:
        stream.write("# written by scripts/eco_cones.py from the two netlists\n")
        stream.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            clock = pins.get("CLK")
            siblings = [load for load, pin in new.loads.get(clock, [])
                        if pin == "CLK" and load in old.cells and new.boundary(load) and load != name]
            if not siblings:
                sys.exit(f"eco_cones: no register of release 1.0 shares the clock of {name}")
            siblings.sort()
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                                   if not is_output(master, pin) and pin != "CLK")
            outputs = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()) if is_output(master, pin))
            candidates = " ".join(tcl(database_name(sibling)) for sibling in siblings)
            stream.write(f"    {{{tcl(database_name(name))} {master} {{{candidates}}} "
                         f"{{{connections}}} {{{outputs}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_cells {\n")
        for name in copied:
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                                   if not is_output(master, pin))
            outputs = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()) if is_output(master, pin))
            stream.write(f"    {{{tcl(name)} {master} {{{connections}}} {{{outputs}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_endpoints {\n")
        for point in changed:
            net = new_points[point]
            if point.startswith("port:"):
                target = "port " + tcl(point[5:])
            else:
                cell, pin = point.split("/")
                target = f"pin {tcl(database_name(cell))} {pin}"
            stream.write(f"    {{{{{target}}} {{{reference(net)}}}}}\n")
        stream.write("}\n")

    print(f"eco_cones: {len(new_registers)} new registers, {len(changed)} changed inputs, {len(copied)} cells to copy")
    for name in new_registers:
        print(f"  new register {name}")
    for point in changed:
        print(f"  changed {point}: {len(new.cone(new_points[point], reused))} cells in its cone")
    if removed:
        print("  outputs no longer driven: " + " ".join(removed))


if __name__ == "__main__":
    main()
