import argparse
import collections
import itertools
import json
import random
import re
import sys

WIDTH = 16384
ONES = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
IGNORED_INPUTS = {"CLK", "clk", "SE", "SI"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram", "fakeregfile")
TRANSPARENT = ("BUF", "HB")
DEAD_SWEEP_KEEP = ("TAPCELL", "FILLER", "DECAP")


PIN_DIRECTIONS = {}


def read_lef_directions(paths):
    # Pin directions of every macro in the given LEF files, for blocks and memories whose pins carry no
    # standard names.
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                PIN_DIRECTIONS.setdefault(macro, {})[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def family(cell):
    return re.sub(r"x\d+(p\d+)?(f|DC)?_ASAP7_75t_(L|R|SL)$", "", cell)


def is_block(cell):
    return cell in PIN_DIRECTIONS and not re.search(r"_ASAP7_75t_", cell)


def is_sequential(cell):
    return cell.startswith(SEQUENTIAL) or is_block(cell)


def is_output(cell, pin):
    if is_block(cell):
        return PIN_DIRECTIONS[cell].get(re.sub(r"\[\d+\]$", "", pin), PIN_DIRECTIONS[cell].get(pin)) == "OUTPUT"
    return pin in OUTPUT_PINS or (cell.startswith(("fakeram", "fakeregfile")) and pin.startswith("rd_out"))


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for statement in text.split(";"):
            self.read_statement(statement.strip())
        self.index()

    def read_statement(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
            direction, bus, high, low, name = match.groups()
            name = name.lstrip("\\")
            if bus:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
            return
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
            port, net = (word.lstrip("\\") for word in match.groups())
            self.cells[f"assign {port}"] = ("ASSIGN", {"A": net, "Y": port})
            return
        if head in ("wire", "module", "endmodule"):
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            name_of_pin, connection = pin.groups()
            if connection.startswith("{"):
                # A bus is listed from its highest bit down.
                bits = [bit.strip().lstrip("\\") for bit in connection.strip("{} ").split(",")]
                for index, net in enumerate(bits):
                    pins[f"{name_of_pin}[{len(bits) - 1 - index}]"] = net
                continue
            net = connection.strip().lstrip("\\")
            if net:
                pins[name_of_pin] = net
        self.cells[name.lstrip("\\")] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("port", port))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def inputs(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not is_output(cell, pin) and pin not in IGNORED_INPUTS}


# SIMULATION
# Every net gets a random signature over the leaves (input ports, register and macro outputs), the same leaf
# taking the same value in both netlists, so equal signatures mark equal functions.
def gate_value(cell, pin, values):
    name = family(cell)
    invert = lambda x: ONES ^ x
    if name in ("INV", "CKINVDC"):
        return invert(values["A"])
    if name.startswith(TRANSPARENT) or name == "ASSIGN":
        return values["A"]
    if name == "TIELO":
        return 0
    if name == "TIEHI":
        return ONES
    if name == "FA":
        a, b, c = values["A"], values["B"], values["CI"]
        return invert((a & b) | (a & c) | (b & c)) if pin == "CON" else invert(a ^ b ^ c)
    if name in ("MAJ", "MAJI"):
        a, b, c = values["A"], values["B"], values["C"]
        majority = (a & b) | (a & c) | (b & c)
        return majority if name == "MAJ" else invert(majority)
    if name == "HA":
        a, b = values["A"], values["B"]
        return invert(a & b) if pin == "CON" else invert(a ^ b)
    match = re.match(r"(NAND|NOR|XNOR|AND|OR|XOR)\d$", name)
    if match:
        operator = match.group(1)
        result = None
        for pin_name in sorted(values):
            x = values[pin_name]
            if result is None:
                result = x
            elif operator in ("AND", "NAND"):
                result &= x
            elif operator in ("OR", "NOR"):
                result |= x
            else:
                result ^= x
        return invert(result) if operator in ("NAND", "NOR", "XNOR") else result
    match = re.match(r"(AOI|OAI|AO|OA)\d+$", name)
    if match:
        operator = match.group(1)
        inner_and = operator in ("AO", "AOI")
        groups = collections.defaultdict(list)
        for pin_name, x in values.items():
            groups[re.sub(r"\d+$", "", pin_name)].append(x)
        result = None
        for group in groups.values():
            term = group[0]
            for x in group[1:]:
                term = term & x if inner_and else term | x
            if result is None:
                result = term
            else:
                result = result | term if inner_and else result & term
        return invert(result) if operator in ("AOI", "OAI") else result
    raise ValueError(f"no function for {cell}")


SEED = 0


def leaf_value(key):
    return random.Random(f"{SEED} {key!r}").getrandbits(WIDTH)


def simulate(netlist, overrides=None):
    values = {}
    overrides = overrides or {}

    def leaf_or_gate(net):
        if net in overrides:
            return overrides[net]
        if net.startswith("1'b"):
            return ONES if net.endswith("1") else 0
        if net not in netlist.driver:
            return leaf_value(("port", net)) if netlist.ports.get(net) == "input" else leaf_value(("open", net))
        name, pin = netlist.driver[net]
        cell = netlist.master(name)
        if is_sequential(cell):
            return leaf_value(("register", name, pin))
        return None

    for start in list(netlist.driver) + list(netlist.ports):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf_or_gate(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            inputs = netlist.inputs(name)
            waiting = [x for x in inputs.values() if x not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[net] = gate_value(netlist.master(name), pin, {p: values[x] for p, x in inputs.items()})
            stack.pop()
    return values


# ROOTS
# Register and macro data pins, clock gate enables and output ports. Scan outputs are left to the chains.
def roots(netlist):
    found = {}
    for name, (cell, pins) in netlist.cells.items():
        if not is_sequential(cell):
            continue
        for pin, net in pins.items():
            if not is_output(cell, pin) and pin not in IGNORED_INPUTS:
                found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


# PIN PAIRING
# Pins with one letter and different digits commute (A1, A2), and groups of the same size commute too
# (AO22, OA211). Gates whose pins are single letters (AND, XOR, FA) commute entirely.
def pin_groups(pins):
    groups = collections.defaultdict(list)
    for pin in sorted(pins):
        groups[re.sub(r"\d+$", "", pin)].append(pin)
    groups = list(groups.values())
    if all(len(group) == 1 for group in groups):
        groups = [[group[0] for group in groups]]
    return groups


def pair_pins(old_pins, new_pins, old_value, new_value):
    old_groups = pin_groups(old_pins)
    new_groups = pin_groups(new_pins)
    best = None
    for order in itertools.permutations(range(len(new_groups))):
        if any(len(old_groups[i]) != len(new_groups[j]) for i, j in enumerate(order)):
            continue
        pairs = []
        score = 0
        for i, j in enumerate(order):
            left = list(old_groups[i])
            right = list(new_groups[j])
            for pin in list(left):
                match = next((other for other in right if new_value[new_pins[other]] == old_value[old_pins[pin]]), None)
                if match:
                    pairs.append((pin, match))
                    left.remove(pin)
                    right.remove(match)
                    score += 1
            pairs.extend(zip(left, right))
        if best is None or score > best[0]:
            best = (score, pairs)
    return best[1] if best else None


# PATCH
class Patch:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.old_value = simulate(old)
        self.new_value = simulate(new)
        self.old_functions = set(self.old_value.values())
        self.blocked = set()

    def through(self, net):
        # Buffers, delay cells and inverter pairs of the old layout are seen through.
        while net in self.old.driver:
            name, pin = self.old.driver[net]
            cell = self.old.master(name)
            if family(cell).startswith(TRANSPARENT) or cell == "ASSIGN":
                net = self.old.net(name, "A")
                continue
            if family(cell) in ("INV", "CKINVDC"):
                inner = self.old.net(name, "A")
                if inner in self.old.driver:
                    inner_name, _ = self.old.driver[inner]
                    if family(self.old.master(inner_name)) in ("INV", "CKINVDC"):
                        net = self.old.net(inner_name, "A")
                        continue
            break
        return net

    def new_through(self, net):
        while net in self.new.driver:
            name, pin = self.new.driver[net]
            if not family(self.new.master(name)).startswith(TRANSPARENT):
                break
            net = self.new.net(name, "A")
        return net

    def logic_loads(self, net, seen=None):
        # Loads of a net behind buffers and inverter pairs, as (instance, pin).
        found = []
        for name, pin in self.old.loads.get(net, []):
            if name == "port":
                found.append((name, pin))
                continue
            cell = self.old.master(name)
            if family(cell).startswith(TRANSPARENT) or cell == "ASSIGN":
                found.extend(self.logic_loads(self.old.net(name, "Y")))
                continue
            if family(cell) in ("INV", "CKINVDC"):
                inner = self.old.net(name, "Y")
                inner_loads = self.old.loads.get(inner, [])
                if inner_loads and all(
                    load != "port" and family(self.old.master(load)) in ("INV", "CKINVDC") for load, _ in inner_loads
                ):
                    for load, _ in inner_loads:
                        found.extend(self.logic_loads(self.old.net(load, "Y")))
                    continue
            found.append((name, pin))
        return found

    def cone(self, net, limit=400):
        # Nets of the new netlist in the fan-in of NET, nearest first, up to LIMIT.
        found = [net]
        seen = {net}
        for current in found:
            if len(found) >= limit:
                break
            if current not in self.new.driver:
                continue
            name, _ = self.new.driver[current]
            if is_sequential(self.new.master(name)):
                continue
            for input_net in self.new.inputs(name).values():
                if input_net not in seen:
                    seen.add(input_net)
                    found.append(input_net)
        return found

    def build_cost(self, net, free, memo):
        # New cells needed to build NET: nets of old function or already chosen cost nothing.
        if net in memo:
            return memo[net]
        memo[net] = 0
        value = self.new_value.get(net)
        if value in self.old_functions or net in free or net not in self.new.driver:
            return 0
        name, _ = self.new.driver[net]
        if is_sequential(self.new.master(name)):
            return 0
        memo[net] = 1 + sum(self.build_cost(x, free, memo) for x in self.new.inputs(name).values())
        return memo[net]

    def pair(self, changed):
        # Walk each changed root down both netlists. A gate of the same kind in the old layout is kept and may get
        # new inputs. Where the kinds differ, the old gate is still kept if one new input gives it the new function,
        # the cheapest such net of the new netlist being taken. Otherwise the pin takes a net built from the new
        # netlist. Every visited pin records the function it expects.
        self.pairs = {}
        self.expect = {}
        self.substitute = {}
        self.function_of = {}
        chosen = set()
        memo = {}

        def keep(old_name, new_value):
            self.pairs[old_name] = True
            self.function_of[old_name] = new_value

        def visit(load, old_net, new_net):
            target = self.new_value[new_net]
            self.expect[load] = target
            if self.old_value[old_net] == target:
                return
            old_driver = self.old.driver.get(self.through(old_net))
            new_driver = self.new.driver.get(self.new_through(new_net))
            if old_driver:
                old_name, old_pin = old_driver
                old_cell = self.old.master(old_name)
                usable = not is_sequential(old_cell) and old_name not in self.blocked
                if usable and old_name in self.pairs:
                    if self.function_of[old_name].get(old_pin) != target:
                        self.substitute[load] = new_net
                    return
                if usable and new_driver:
                    new_name, new_pin = new_driver
                    new_cell = self.new.master(new_name)
                    if not is_sequential(new_cell) and family(old_cell) == family(new_cell) and old_pin == new_pin:
                        mapping = pair_pins(self.old.inputs(old_name), self.new.inputs(new_name), self.old_value,
                                            self.new_value)
                        if mapping is not None:
                            keep(old_name, {pin: self.new_value[net] for pin, net in self.new.cells[new_name][1].items()
                                            if is_output(new_cell, pin)})
                            for old_input, new_input in mapping:
                                visit((old_name, old_input), self.old.net(old_name, old_input),
                                      self.new.net(new_name, new_input))
                            return
                outputs = [pin for pin in self.old.cells[old_name][1] if is_output(old_cell, pin)]
                if usable and len(outputs) == 1:
                    inputs = self.old.inputs(old_name)
                    values = {pin: self.old_value[net] for pin, net in inputs.items()}
                    best = None
                    for pin in sorted(inputs):
                        for candidate in self.cone(new_net):
                            trial = dict(values)
                            trial[pin] = self.new_value[candidate]
                            if gate_value(old_cell, old_pin, trial) != target:
                                continue
                            cost = self.build_cost(candidate, chosen, memo)
                            if best is None or cost < best[0]:
                                best = (cost, pin, candidate)
                    if best is not None:
                        cost, pin, candidate = best
                        keep(old_name, {old_pin: target})
                        chosen.add(candidate)
                        memo.clear()
                        for other, net in inputs.items():
                            if other == pin:
                                visit((old_name, other), net, candidate)
                            else:
                                self.expect[(old_name, other)] = self.old_value[net]
                        return
            self.substitute[load] = new_net

        for load, old_net, new_net in changed:
            visit(load, old_net, new_net)

    def consistent(self):
        # A kept gate whose function changes must feed only pins that expect the new function, and a pin that keeps
        # its old net must not be fed by a kept gate whose function changes.
        bad = set()
        for old_name in self.pairs:
            cell, pins = self.old.cells[old_name]
            for pin, net in pins.items():
                if not is_output(cell, pin):
                    continue
                value = self.function_of[old_name].get(pin)
                for load in self.logic_loads(net):
                    if load in self.substitute:
                        continue
                    if self.expect.get(load) != value:
                        bad.add(old_name)
        self.blocked |= bad
        return not bad


# BUILD
class Builder:
    def __init__(self, patch):
        self.patch = patch
        self.old = patch.old
        self.new = patch.new
        self.created = {}
        self.net_of = {}
        self.new_registers = []
        self.available = {}
        self.counter = itertools.count()
        changed_outputs = set()
        for old_name in patch.pairs:
            cell, pins = self.old.cells[old_name]
            changed_outputs |= {net for pin, net in pins.items() if is_output(cell, pin)}
        # Nets driven by logic or registers go first, so that new loads join a tree at its root, then the outputs
        # of delay cells and buffers, and a raw input port last, so that its input buffer and hold cells stay in
        # front of the new loads. A kept gate whose function changes is never taken, since the new cone may lie
        # in its own fan-in.
        def rank(net):
            if net in self.old.driver:
                cell = self.old.master(self.old.driver[net][0])
                if family(cell).startswith("HB"):
                    return 1
                if family(cell).startswith(TRANSPARENT) or cell == "ASSIGN":
                    return 2
                return 0
            return 3

        candidates = [net for net in patch.old_value if net not in changed_outputs
                      and (net in self.old.driver or self.old.ports.get(net) == "input")]
        for net in sorted(candidates, key=rank):
            self.available.setdefault(patch.old_value[net], net)

    def name(self, kind):
        return f"{self.patch.prefix}_{kind}_{next(self.counter)}"

    def build(self, new_net):
        # Old nets are taken by function. New nets follow the new netlist by name, its buffers included, so that a
        # new net of many loads keeps the tree that synthesis gave it.
        if new_net in self.net_of:
            return self.net_of[new_net]
        value = self.patch.new_value.get(new_net)
        if value in self.available:
            return self.available[value]
        if self.new.ports.get(new_net) == "input":
            return new_net
        if new_net.startswith("1'b"):
            raise ValueError("a constant in the patch")
        name, pin = self.new.driver[new_net]
        cell, pins = self.new.cells[name]
        net = self.name("net")
        self.net_of[new_net] = net
        if is_sequential(cell):
            self.created[name] = [cell, {pin: net}]
            self.new_registers.append(name)
            self.created[name][1]["D"] = self.build(pins["D"])
            self.created[name][1]["CLK"] = pins["CLK"]
            return net
        complement = ONES ^ value
        if complement in self.available:
            inverter = self.name("cell")
            self.created[inverter] = ["INVx1_ASAP7_75t_L", {"A": self.available[complement], "Y": net}]
            return net
        inputs = {input_pin: self.build(input_net) for input_pin, input_net in self.new.inputs(name).items()}
        instance = self.name("cell")
        self.created[instance] = [cell, {pin: net, **inputs}]
        for output_pin, output_net in pins.items():
            if is_output(cell, output_pin) and output_pin != pin:
                other = self.name("net")
                self.created[instance][1][output_pin] = other
                self.net_of[output_net] = other
        return net


# EDIT LIST
def edits(patch, builder):
    old = patch.old
    connect = {}
    for load, new_net in patch.substitute.items():
        connect[load] = builder.build(new_net)
    # Rewired pins leave nets behind; gates that then drive nothing are swept, buffers and delay cells with them.
    loads = {net: set(items) for net, items in old.loads.items()}
    for (name, pin), net in connect.items():
        if name == "port":
            continue
        previous = old.net(name, pin)
        if previous is not None:
            loads[previous].discard((name, pin))
    for name, (cell, pins) in builder.created.items():
        for pin, net in pins.items():
            if not is_output(cell, pin):
                loads.setdefault(net, set()).add((name, pin))
    removed = set()
    queue = [net for net in loads if not loads[net]]
    while queue:
        net = queue.pop()
        if net not in old.driver or loads.get(net):
            continue
        name, _ = old.driver[net]
        cell, pins = old.cells[name]
        if name in removed or is_sequential(cell) or cell.startswith(DEAD_SWEEP_KEEP) or cell == "ASSIGN":
            continue
        if any(loads.get(x) for p, x in pins.items() if is_output(cell, p)):
            continue
        if cell.startswith("TIE"):
            continue
        removed.add(name)
        for pin, x in pins.items():
            if not is_output(cell, pin) and x in loads:
                loads[x].discard((name, pin))
                if not loads[x]:
                    queue.append(x)
    return connect, removed


def patched_netlist(patch, builder, connect, removed):
    result = Netlist.__new__(Netlist)
    result.ports = dict(patch.old.ports)
    result.cells = {}
    for name, (cell, pins) in patch.old.cells.items():
        if name in removed:
            continue
        pins = dict(pins)
        for pin in list(pins):
            if (name, pin) in connect:
                pins[pin] = connect[(name, pin)]
        result.cells[name] = (cell, pins)
    for name, (cell, pins) in builder.created.items():
        result.cells[name] = (cell, dict(pins))
    result.index()
    return result


# TCL
def tcl_word(text):
    return "{" + text + "}"


def database_name(name):
    # The database keeps the brackets of a flattened name escaped, as the netlist reader stored the A0 registers,
    # so that a new register is written to DEF, Verilog and SPEF under one name.
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_tcl(path, patch, builder, connect, removed, clock_roots):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_cells {}", "set eco_registers {}",
             "set eco_nets {}", "set eco_removed {}", ""]
    new_nets = sorted({net for cell, pins in builder.created.values() for net in pins.values()
                       if net.startswith(patch.prefix)})
    lines.append("# NETS")
    for net in new_nets:
        lines.append(f"lappend eco_nets [odb::dbNet_create $block {tcl_word(net)}]")
    lines.append("")
    lines.append("# CELLS")
    for name, (cell, pins) in builder.created.items():
        master = cell
        if name in builder.new_registers:
            master = re.sub(r"^DFFHQN", "SDFH", cell)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(database_name(name))}]")
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            lines.append(f"[$inst findITerm {tcl_word(pin)}] connect [$block findNet {tcl_word(net)}]")
        if name in builder.new_registers:
            lines.append(f"lappend eco_registers [list $inst {tcl_word(clock_roots[name])}]")
        else:
            lines.append("lappend eco_cells $inst")
    lines.append("")
    lines.append("# REWIRED PINS")
    for (name, pin), net in sorted(connect.items()):
        if name == "port":
            raise ValueError(f"output port {pin} would need a new driver")
        lines.append(f"set iterm [[$block findInst {tcl_word(name)}] findITerm {tcl_word(pin)}]")
        lines.append("lappend eco_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_word(net)}]")
        lines.append(f"lappend eco_nets [$block findNet {tcl_word(net)}]")
    lines.append("")
    lines.append("# DEAD CELLS")
    for name in sorted(removed):
        lines.append(f"set inst [$block findInst {tcl_word(name)}]")
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_nets [$iterm getNet] } }")
        lines.append(f"lappend eco_removed {tcl_word(name)}")
        lines.append("odb::dbInst_destroy $inst")
    lines.append("")
    open(path, "w").write("\n".join(lines) + "\n")


def clock_root(new, name):
    # The new register's clock: the port or the clock gate that drives it in the new netlist.
    net = new.net(name, "CLK")
    while net in new.driver:
        driver, pin = new.driver[net]
        if family(new.master(driver)).startswith("ICG"):
            return driver
        net = new.net(driver, "A")
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lefs", nargs="*", default=[], help="LEF views of the macros and blocks")
    args = parser.parse_args()
    read_lef_directions(args.lefs)

    old = Netlist(args.old)
    new = Netlist(args.new)
    patch = Patch(old, new, args.prefix)

    # CHANGED ROOTS
    old_roots = roots(old)
    new_roots = roots(new)
    changed = []
    added_registers = []
    for key, new_net in sorted(new_roots.items()):
        if key not in old_roots:
            if key[0] != "port":
                added_registers.append(key[0])
            continue
        if patch.old_value[old_roots[key]] != patch.new_value[new_net]:
            changed.append((key, old_roots[key], new_net))
    missing = sorted({key[0] for key in old_roots if key not in new_roots and key[0] != "port"})
    if missing:
        sys.exit(f"registers of the old layout missing from the new netlist: {missing[:10]}")

    # PAIRING TO A FIXED POINT
    rounds = 0
    while True:
        rounds += 1
        patch.pair(changed)
        if patch.consistent():
            break

    builder = Builder(patch)
    for name in added_registers:
        builder.build(new.net(name, "QN"))
    connect, removed = edits(patch, builder)

    # CHECK
    # Signatures that agree can still hide a rare difference, so the patched netlist is simulated again from
    # leaves drawn anew, and must give every root the new netlist's function.
    global SEED
    result = patched_netlist(patch, builder, connect, removed)
    result_roots = roots(result)
    mismatches = set()
    for seed in (1, 2):
        SEED = seed
        result_value = simulate(result)
        new_value = simulate(new)
        for key, new_net in new_roots.items():
            net = result_roots.get(key)
            if net is None or result_value.get(net) != new_value[new_net]:
                mismatches.add(key)
    mismatches = sorted(mismatches)
    clock_roots = {name: clock_root(new, name) for name in builder.new_registers}
    write_tcl(args.tcl, patch, builder, connect, removed, clock_roots)

    added = collections.Counter(family(cell) for cell, _ in builder.created.values())
    report = {
        "changed_roots": len(changed),
        "pairing_rounds": rounds,
        "kept_gates": len(patch.pairs),
        "rewired_pins": len(connect),
        "cells_added": len(builder.created),
        "registers_added": len(builder.new_registers),
        "cells_removed": len(removed),
        "added_by_kind": dict(added.most_common()),
        "mismatched_roots": [list(key) for key in mismatches[:20]],
        "mismatched_root_count": len(mismatches),
    }
    json.dump(report, open(args.report, "w"), indent=2)
    for key in ("changed_roots", "kept_gates", "rewired_pins", "cells_added", "registers_added", "cells_removed",
                "mismatched_root_count"):
        print(f"FIGURE eco_{key} {report[key]}")
    if mismatches:
        sys.exit(f"the patch leaves {len(mismatches)} roots unlike the new netlist, first {mismatches[:5]}")


if __name__ == "__main__":
    main()
