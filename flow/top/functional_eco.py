#!/usr/bin/env python3
"""Plans a functional ECO of the routed top from the netlist of the patched RTL."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

# LIBERTY

def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def compiled(code):
    return eval("lambda v, MASK: " + code)


def function_code(text, variables):
    """Python expression over bit vectors for a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            code = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            code = f"(MASK ^ {primary()})"
        elif token == "1":
            code = "MASK"
        elif token == "0":
            code = "0"
        else:
            variables.add(token)
            code = f"v[{token!r}]"
        while peek() == "'":
            take()
            code = f"(MASK ^ {code})"
        return code

    def exclusive():
        code = primary()
        while peek() == "^":
            take()
            code = f"({code} ^ {primary()})"
        return code

    def both():
        code = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {exclusive()})"
        return code

    def either():
        code = both()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {both()})"
        return code

    code = either()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return code


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> code
        self.state = None        # (variable, inverted variable, next-state code)
        self.kind = "logic"      # logic, flop, box (clock gate, latch) or physical


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = Cell(name)
            if "clock_gating_integrated_cell" in body or re.search(r"\blatch\s*\(", body):
                cell.kind = "box"
            state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if state and cell.kind != "box":
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", state.group(3)).group(1)
                cell.kind = "flop"
                cell.state = (state.group(1), state.group(2), compiled(function_code(next_state, set())))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                    cell.outputs[pin.group(1)] = compiled(function_code(function.group(1), set())) if function else None
            if not cell.outputs:
                cell.kind = "physical"
            cells.setdefault(name, cell)
    return cells


# NETLIST

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}      # name -> (master, {pin: net})
        self.assigns = []


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    name = re.fullmatch(r"([A-Za-z_][\w$]*)(\[\d+\])?", expression)
    if not name:
        raise ValueError(f"unread connection {expression}")
    if name.group(2) is None and name.group(1) in widths:
        high, low = widths[name.group(1)]
        step = -1 if high >= low else 1
        return [f"{name.group(1)}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule", text, re.S).group(1)
    netlist = Netlist()
    for statement in statements(body):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            declared = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in split_top(declared.group(5)):
                name = name.strip().lstrip("\\").strip()
                if declared.group(2):
                    netlist.widths[name] = (int(declared.group(3)), int(declared.group(4)))
                if keyword in ("input", "output"):
                    getattr(netlist, keyword + "s").append(name)
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist.assigns.append((left.strip(), right.strip()))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ValueError(f"unread statement {statement[:80]}")
            master, name, pins = instance.groups()
            name = name.lstrip("\\")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                if pin.group(2).strip():
                    connections[pin.group(1)] = pin.group(2)
            netlist.instances[name] = (master, connections)
    return netlist


def statements(body):
    # Escaped names end at white space and may hold any character but it.
    current, escaped = [], False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            statement = "".join(current).strip()
            if statement:
                yield statement
            current = []
        else:
            current.append(char)


# CONNECTIVITY

class Design:
    """Bit-level connectivity: each pin of each instance on one net name."""

    def __init__(self, netlist, cells, boxes):
        self.netlist = netlist
        self.cells = cells
        self.pins = {}           # (instance, pin) -> net
        self.instance_pins = {}  # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ("PORT", name)
        self.loads = {}          # net -> [(instance, pin)]
        self.alias = {}
        widths = netlist.widths
        for left, right in netlist.assigns:
            for target, source in zip(expand(left, widths), expand(right, widths)):
                self.alias[target] = source
        for name in netlist.inputs:
            for bit in expand(name, widths):
                self.driver[self.net(bit)] = ("PORT", bit)
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and master not in boxes:
                if connections:
                    raise ValueError(f"no Liberty cell {master} for {name}")
                continue
            for pin, expression in connections.items():
                bits = expand(expression, widths)
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.net(bit)
                    self.pins[(name, pin_name)] = net
                    self.instance_pins.setdefault(name, {})[pin_name] = net
                    is_output = (cell.outputs.__contains__(pin) if cell else boxes[master].get(pin) == "output")
                    if is_output:
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        self.port_loads = {}
        for name in netlist.outputs:
            for bit in expand(name, widths):
                self.port_loads[bit] = self.net(bit)

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit


def lane_pins(lef_path, macro):
    """Pin directions of a hardened block, from its LEF."""
    text = Path(lef_path).read_text()
    body = re.search(r"MACRO\s+" + macro + r"\b(.*?)END\s+" + macro, text, re.S).group(1)
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        base = re.sub(r"\[\d+\]$", "", match.group(1))
        pins[base] = direction.group(1).lower() if direction else "input"
    return pins


# RANDOM SIMULATION

def simulate(design, leaves, constants, width):
    """Value of every net under the leaf values; flops and boxes are leaves."""
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for net, (instance, pin) in design.driver.items():
        if instance == "PORT":
            values[net] = constants[pin] if pin in constants else leaves.setdefault(("PORT", pin))
    netlist = design.netlist
    order = []
    state_of = {}
    for name, (master, connections) in netlist.instances.items():
        cell = design.cells.get(master)
        if cell is None or cell.kind == "box":
            for pin, net in design.instance_pins.get(name, {}).items():
                if design.driver.get(net) == (name, pin):
                    values[net] = leaves.setdefault(("BOX", name, pin))
        elif cell.kind == "flop":
            state = leaves.setdefault(("REG", name))
            variable, inverted, next_state = cell.state
            stored = next_state({"D": state, "SE": 0, "SI": 0}, mask)
            scope = {variable: stored, inverted: mask ^ stored}
            for pin, function in cell.outputs.items():
                net = design.pins.get((name, pin))
                if net is not None and function is not None:
                    values[net] = function(scope, mask)
            state_of[name] = state
        elif cell.kind == "logic":
            order.append(name)

    # Combinational cells in dependency order.
    pending = {}
    users = {}
    for name in order:
        master, _ = netlist.instances[name]
        cell = design.cells[master]
        needed = [design.pins.get((name, pin)) for pin in cell.inputs]
        missing = [net for net in needed if net is not None and net not in values]
        pending[name] = len(set(missing))
        for net in set(missing):
            users.setdefault(net, []).append(name)
    ready = [name for name in order if pending[name] == 0]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master, _ = netlist.instances[name]
        cell = design.cells[master]
        scope = {pin: values.get(design.pins.get((name, pin)), 0) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            net = design.pins.get((name, pin))
            if net is None or function is None:
                continue
            values[net] = function(scope, mask)
            for user in users.pop(net, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    if done != len(order):
        stuck = [name for name in order if pending[name] > 0][:5]
        raise ValueError(f"combinational loop or undriven input near {stuck}")
    return values


def endpoints(design):
    """Every point whose value a netlist must keep: register data inputs,
    block and clock gate inputs, output ports."""
    points = {}
    for name, (master, _) in design.netlist.instances.items():
        cell = design.cells.get(master)
        if cell is not None and cell.kind == "flop":
            points[("REG", name)] = design.pins.get((name, "D"))
        elif cell is None or cell.kind == "box":
            for pin, net in design.instance_pins.get(name, {}).items():
                if design.driver.get(net) != (name, pin) and "CLK" not in pin and pin != "clk":
                    points[("BOX", name, pin)] = net
    for port, net in design.port_loads.items():
        points[("PORT", port)] = net
    return points


# PLAN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", default="pld_top")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--block-lef", required=True, nargs=2, metavar=("MACRO", "LEF"))
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore", action="append", default=[], metavar="PORT",
                        help="output port left out of the comparison, as the equivalence check leaves it")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.libs)
    boxes = {args.block_lef[0]: lane_pins(args.block_lef[1], args.block_lef[0])}
    routed = Design(read_netlist(args.routed, args.top), cells, boxes)
    patched = Design(read_netlist(args.patched, args.top), cells, boxes)
    width = args.patterns
    mask = (1 << width) - 1
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = mask if value == "1" else 0

    # Both netlists under the same leaves, in three draws: one even, and two
    # with leaves biased towards 0 and 1 (one in eight), so that wide gates
    # also toggle.
    def biased(bias):
        leaves = {}
        return [simulate(design, _Draw(leaves, bias, width), constants, width) for design in (routed, patched)]

    draws = [biased(0.5), biased(0.125), biased(0.875)]

    def signature(index, net):
        return tuple(draw[index].get(net) for draw in draws)

    # Changed endpoints: a point of the patched netlist whose value differs
    # from the routed netlist's, or that the routed netlist lacks.
    old_points = endpoints(routed)
    new_points = endpoints(patched)
    changed = []
    for key, net in sorted(new_points.items(), key=lambda item: str(item[0])):
        if net is None or (key[0] == "PORT" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore)):
            continue
        if key not in old_points or old_points[key] is None \
                or signature(1, net) != signature(0, old_points[key]):
            changed.append(key)
    gone = sorted(str(key) for key in old_points if key not in new_points)
    if gone:
        sys.exit(f"eco: the patched netlist lacks {len(gone)} points of the routed one, among them {gone[:4]}")

    # Existing nets by value, for reuse. Constant values are left out, since
    # many unrelated nets share them.
    by_signature = {}
    for net in draws[0][0]:
        value = signature(0, net)
        if any(part in (0, mask) for part in value) or net.startswith("1'b"):
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        by_signature.setdefault(value, []).append(net)

    # Every net of one value is a candidate, such as the leaves of a reset
    # tree, and the layout stage takes the one whose driver lies nearest. A
    # port's own net feeds only its port buffer, so the buffer's output stands
    # for it.
    for value, nets in by_signature.items():
        inside = sorted(net for net in nets if routed.driver[net][0] != "PORT")
        by_signature[value] = tuple(inside or sorted(nets))
    inverse = {tuple(mask ^ part for part in value): nets for value, nets in by_signature.items()}

    plan = Plan(routed, patched, cells)
    for key in changed:
        net = new_points[key]
        if key[0] == "REG" and key not in old_points:
            continue
        plan.reconnect(key, plan.realize(net, signature, by_signature, inverse))
    plan.finish(signature, by_signature, inverse)
    plan.remove_dead()
    plan.write(args.tcl, args.report, changed)


class _Draw(dict):
    """Leaf values drawn once and shared by both netlists."""

    def __init__(self, shared, bias, width):
        super().__init__()
        self.shared = shared
        self.bias = bias
        self.width = width

    def setdefault(self, key):
        key = (self.bias,) + tuple(key)
        if key not in self.shared:
            draws = [random.getrandbits(self.width) for _ in range(3)]
            if self.bias < 0.5:
                self.shared[key] = draws[0] & draws[1] & draws[2]
            elif self.bias > 0.5:
                self.shared[key] = draws[0] | draws[1] | draws[2]
            else:
                self.shared[key] = draws[0]
        return self.shared[key]


class Plan:
    def __init__(self, routed, patched, cells):
        self.routed = routed
        self.patched = patched
        self.cells = cells
        self.new_cells = []      # (name, master, {pin: net})
        self.new_nets = []
        self.made = {}           # patched net -> routed net
        self.edits = []          # (instance, pin, old net, new net)
        self.registers = []
        self.reused = 0
        self.inverted = 0
        self.index = 0

    def fresh(self, prefix):
        self.index += 1
        return f"eco_{prefix}_{self.index}"

    def realize(self, net, signature, by_signature, inverse):
        """A routed net with the value of a patched net, built where none exists."""
        if net in self.made:
            return self.made[net]
        value = signature(1, net)
        if value in by_signature:
            self.reused += 1
            self.made[net] = by_signature[value]
            return self.made[net]
        driver = self.patched.driver.get(net)
        if driver is None:
            raise ValueError(f"patched net {net} has no driver")
        instance, pin = driver
        if instance == "PORT":
            self.made[net] = pin
            return pin
        master, _ = self.patched.netlist.instances[instance]
        cell = self.cells[master]
        if cell.kind == "flop":
            return self.register(instance, net, signature, by_signature, inverse)
        if value in inverse:
            self.inverted += 1
            output = self.fresh("net")
            self.new_nets.append(output)
            self.new_cells.append((self.fresh("inv"), "INVx1_ASAP7_75t_R", {"A": inverse[value], "Y": output}))
            self.made[net] = output
            return output
        output = self.fresh("net")
        self.new_nets.append(output)
        self.made[net] = output
        pins = {pin: output}
        for input_pin in cell.inputs:
            source = self.patched.pins.get((instance, input_pin))
            if source is not None:
                pins[input_pin] = self.realize(source, signature, by_signature, inverse)
        self.new_cells.append((self.fresh("cell"), master, pins))
        return output

    def register(self, instance, net, signature, by_signature, inverse):
        # A register of the patched RTL that the routed netlist lacks keeps its
        # name, and its data input is built once every output exists.
        if instance in self.routed.netlist.instances:
            raise ValueError(f"register {instance} has another value in the routed netlist")
        output = self.fresh("net")
        self.new_nets.append(output)
        self.made[net] = output
        master, _ = self.patched.netlist.instances[instance]
        outputs = {pin: output for pin, bit in self.patched.instance_pins[instance].items() if bit == net}
        pins = dict(outputs)
        self.new_cells.append((instance, master, pins))
        self.registers.append(instance)
        return output

    def finish(self, signature, by_signature, inverse):
        done = 0
        while done < len(self.registers):
            instance = self.registers[done]
            source = self.patched.pins[(instance, "D")]
            routed_net = self.realize(source, signature, by_signature, inverse)
            for name, master, pins in self.new_cells:
                if name == instance:
                    pins["D"] = routed_net
            done += 1

    def reconnect(self, key, net):
        if key[0] == "REG":
            instance, pin = key[1], "D"
        elif key[0] == "BOX":
            instance, pin = key[1], key[2]
        else:
            raise ValueError(f"output port {key[1]} changes, which this ECO does not handle")
        old = self.routed.pins.get((instance, pin))
        if old != net and not (isinstance(net, tuple) and old in net):
            self.edits.append((instance, pin, old, net))

    def remove_dead(self):
        # Combinational cells of the routed netlist whose outputs no longer
        # reach any load, taken out until none is left.
        loads = {net: list(users) for net, users in self.routed.loads.items()}
        # A load on a set of candidates counts on each of them.
        def add_load(net, user):
            for candidate in (net if isinstance(net, tuple) else (net,)):
                loads.setdefault(candidate, []).append(user)

        for instance, pin, old, new in self.edits:
            if old in loads:
                loads[old] = [user for user in loads[old] if user != (instance, pin)]
            add_load(new, (instance, pin))
        for name, master, pins in self.new_cells:
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin in cell.inputs:
                    add_load(net, (name, pin))
        ports = set(self.routed.port_loads.values())
        self.removed = []
        # Cells that drove nothing before the change, such as the buffers of
        # unread input ports, stay as they are.
        removed = set()
        for name, (master, _) in self.routed.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.kind != "logic":
                continue
            outputs = [self.routed.pins.get((name, pin)) for pin in cell.outputs]
            if not any(self.routed.loads.get(net) or net in ports for net in outputs if net is not None):
                removed.add(name)
        changed = True
        while changed:
            changed = False
            for name, (master, _) in self.routed.netlist.instances.items():
                if name in removed:
                    continue
                cell = self.cells.get(master)
                if cell is None or cell.kind != "logic" or name.startswith("clk") or "clock" in name:
                    continue
                outputs = [self.routed.pins.get((name, pin)) for pin in cell.outputs]
                if any(net is None for net in outputs):
                    continue
                if any(loads.get(net) or net in ports for net in outputs):
                    continue
                removed.add(name)
                self.removed.append(name)
                changed = True
                for pin in cell.inputs:
                    net = self.routed.pins.get((name, pin))
                    if net in loads:
                        loads[net] = [user for user in loads[net] if user[0] != name]

    def clock_root(self, instance):
        """The port or cell that drives a new register's clock, through buffers."""
        net = self.patched.pins.get((instance, "CLK"))
        while net is not None:
            driver = self.patched.driver.get(net)
            if driver is None:
                break
            name, pin = driver
            if name == "PORT":
                return f"port:{pin}"
            master, _ = self.patched.netlist.instances[name]
            if not master.startswith("BUF"):
                return f"inst:{name}"
            net = self.patched.pins.get((name, "A"))
        raise ValueError(f"register {instance} has no clock source")

    def write(self, tcl_path, report_path, changed):
        lines = ["# Generated by flow/top/functional_eco.py from the routed and patched netlists. Do not edit."]
        lines.append("set eco_new_nets {}")
        lines.append("set eco_new_cells {}")
        lines.append("set eco_touched_nets {}")
        for net in self.new_nets:
            lines.append(f"lappend eco_new_nets [odb::dbNet_create $block {tcl_word(net)}]")
        for name, master, _ in self.new_cells:
            lines.append(f"lappend eco_new_cells [eco_cell {tcl_word(master)} {tcl_word(name)}]")
        for name, master, pins in self.new_cells:
            for pin, net in sorted(pins.items()):
                lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
        for instance in self.registers:
            lines.append(f"eco_clock {tcl_word(instance)} {tcl_word(self.clock_root(instance))}")
        for instance, pin, old, new in self.edits:
            lines.append(f"eco_reconnect {tcl_word(instance)} {tcl_word(pin)} {tcl_word(new)}")
        for name in self.removed:
            lines.append(f"eco_remove {tcl_word(name)}")
        Path(tcl_path).write_text("\n".join(lines) + "\n")

        masters = {}
        for _, master, _ in self.new_cells:
            masters[master] = masters.get(master, 0) + 1
        report = [
            f"changed points {len(changed)}",
            f"new registers {len(self.registers)}",
            f"new cells {len(self.new_cells)}",
            f"nets reused {self.reused}",
            f"inverters on a reused net {self.inverted}",
            f"reconnected pins {len(self.edits)}",
            f"removed cells {len(self.removed)}",
            "",
            "changed points:",
        ]
        report += ["  " + " ".join(str(part) for part in key) for key in changed]
        report += ["", "new cells by master:"]
        report += [f"  {master} {count}" for master, count in sorted(masters.items())]
        report += ["", "removed cells:"]
        report += ["  " + name for name in self.removed]
        Path(report_path).write_text("\n".join(report) + "\n")
        print("\n".join(report[:7]))


def tcl_word(text):
    if isinstance(text, tuple):
        return "{" + " ".join(tcl_word(part) for part in text[:MAX_CANDIDATES]) + "}"
    return "{" + text + "}"


MAX_CANDIDATES = 400


if __name__ == "__main__":
    main()
