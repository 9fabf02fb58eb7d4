#!/usr/bin/env python3
"""Derive a functional patch of a routed netlist from a new synthesized one.

Registers, clock gates, macros and ports are matched by name. Every net of
both netlists gets a signature: its value under a few thousand random
patterns of the register outputs, macro outputs and input ports, uniform and
biased. An endpoint (a register's data pin, a clock gate's enable, a macro
input or an output port) whose signature differs, and every register that
the routed netlist lacks, is changed. The patch copies each changed
endpoint's fan-in cone from the new netlist and stops wherever a net of the
routed netlist carries the same function of the same inputs, which it then
reuses. Cells of the routed netlist left without loads are swept. New
registers become scan flops, each on the clock leaf of its nearest sibling
and stitched into the chain after that sibling.

The result is a Tcl file of lists for the ECO script and a text report.
Exit 1 when a netlist, cell or pin can't be read, or nothing has changed.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

SEGMENT_BITS = 1024


# Liberty: pin directions, output functions and the cells that hold state

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = block_body(text, match.end() - 1)
        cell = {"inputs": [], "outputs": {}, "clocks": set(), "state": False}
        if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                "clock_gating_integrated_cell" in body:
            cell["state"] = True
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = block_body(body, pin.end() - 1)
            own = strip_groups(pin_body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
            if not direction:
                continue
            if direction.group(1) == "input":
                if pin.group(1) not in cell["inputs"]:
                    cell["inputs"].append(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true", own) or re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", own):
                    cell["clocks"].add(pin.group(1))
            elif direction.group(1) in ("output", "inout"):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            bus_body = block_body(body, bus.end() - 1)
            own = strip_groups(bus_body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
            width = bus_width(text, own)
            if not direction or width is None:
                continue
            names = [f"{bus.group(1)}[{bit}]" for bit in range(width)]
            if direction.group(1) == "input":
                cell["inputs"].extend(n for n in names if n not in cell["inputs"])
            else:
                for pin_name in names:
                    cell["outputs"][pin_name] = None
        if any(function is None for function in cell["outputs"].values()):
            cell["state"] = True
        cells.setdefault(name, cell)


def bus_width(text, own):
    kind = re.search(r"\bbus_type\s*:\s*\"?(\w+)", own)
    if not kind:
        return None
    match = re.search(r"\btype\s*\(\s*\"?" + re.escape(kind.group(1)) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    width = re.search(r"\bbit_width\s*:\s*(\d+)", block_body(text, match.end() - 1))
    return int(width.group(1)) if width else None


def block_body(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    """The attributes of a group without its nested groups"""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# Liberty functions as Python expressions on integers

def compile_function(function, inputs, terms=None):
    """A Python expression on the list v, or with terms an SMT-LIB one"""
    smt = terms is not None
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = f"(or {left} {right})" if smt else f"({left} | {right})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = f"(xor {left} {right})" if smt else f"({left} ^ {right})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_not()
            left = f"(and {left} {right})" if smt else f"({left} & {right})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            operand = parse_not()
            return f"(not {operand})" if smt else f"(MASK ^ {operand})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(not {value})" if smt else f"(MASK ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
            return value
        if token == "0":
            return "false" if smt else "0"
        if token == "1":
            return "true" if smt else "MASK"
        if token not in inputs:
            raise ValueError(f"function {function} names {token}")
        return terms[inputs.index(token)] if smt else f"v[{inputs.index(token)}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"can't read function {function}")
    return expression


# Flat gate-level Verilog

def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_verilog(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    netlist = {"inputs": [], "outputs": [], "instances": {}, "assigns": []}
    statements = split_statements(body)
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            rest = statement[len(keyword):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = []
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for name in split_names(width.group(3)):
                    step = 1 if high >= low else -1
                    names += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                names = split_names(rest)
            netlist["inputs" if keyword == "input" else "outputs"].extend(names)
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            left, right = statement[len(keyword):].split("=", 1)
            netlist["assigns"].append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\\\S+\s|[\w$]+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: can't read '{statement[:80]}'")
            master = verilog_name(match.group(1))
            name = verilog_name(match.group(2))
            pins = {}
            for pin in re.finditer(r"\.\s*(\\\S+\s|[\w$\[\]]+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", match.group(3)):
                connection = pin.group(2).strip()
                pin_name = verilog_name(pin.group(1))
                if connection.startswith("{"):
                    elements = [part for part in re.findall(r"\\\S+\s|[^,\s{}]+", connection)]
                    for index, element in enumerate(elements):
                        pins[f"{pin_name}[{len(elements) - 1 - index}]"] = net_name(element)
                elif connection:
                    pins[pin_name] = net_name(connection)
            netlist["instances"][name] = (master, pins)
    return netlist


def split_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
    return statements


def split_names(text):
    return [verilog_name(part) for part in re.findall(r"\\\S+\s|[\w$]+", text + " ")]


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return "const:" + text[-1]
    if text.startswith("\\"):
        head, _, tail = text[1:].partition(" ")
        tail = tail.strip()
        return head + tail if tail.startswith("[") else head
    return re.sub(r"\s+", "", text)


# Signatures

# Patterns near those that tell the old function from the new, each a copy
# of one of them with a few inputs flipped, so that rare selects (an address
# decode, say) are seen often enough to compare nets on them
FOCUS = []
FOCUS_BITS = 4096
COUNTEREXAMPLES = []
COUNTEREXAMPLE_COPIES = 64


def leaf_value(key, width):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    generator = random.Random(seed)
    words = [generator.getrandbits(SEGMENT_BITS) for _ in range(7)]
    uniform = words[0]
    sparse = words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6]
    value = uniform | (sparse << SEGMENT_BITS) | (dense << (2 * SEGMENT_BITS))
    if FOCUS:
        focus = 0
        for bit in range(FOCUS_BITS):
            base = (value >> FOCUS[bit % len(FOCUS)]) & 1
            flip = generator.random() < 1 / 32
            focus |= (base ^ flip) << bit
        value |= focus << (3 * SEGMENT_BITS)
    # Counterexamples of disproved patches, each with near neighbours
    offset = 3 * SEGMENT_BITS + (FOCUS_BITS if FOCUS else 0)
    for index, pattern in enumerate(COUNTEREXAMPLES):
        base = pattern[key] if key in pattern else generator.getrandbits(1)
        for copy in range(COUNTEREXAMPLE_COPIES):
            flip = copy > 0 and generator.random() < 1 / 16
            value |= (base ^ flip) << (offset + index * COUNTEREXAMPLE_COPIES + copy)
    return value


def pattern_width():
    return 3 * SEGMENT_BITS + (FOCUS_BITS if FOCUS else 0) + COUNTEREXAMPLE_COPIES * len(COUNTEREXAMPLES)


class Design:
    def __init__(self, netlist, cells, name):
        self.name = name
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.signature = {}
        self.width = pattern_width()
        self.mask = (1 << self.width) - 1
        self.aliases = {}
        for left, right in netlist["assigns"]:
            self.aliases[left] = right
        for name, (master, pins) in netlist["instances"].items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{self.name}: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))
                else:
                    raise ValueError(f"{self.name}: {master} has no pin {pin} ({name})")

    def is_leaf_cell(self, name):
        return self.cells[self.netlist["instances"][name][0]]["state"]

    def evaluate(self):
        mask = self.mask
        for port in self.netlist["inputs"]:
            self.signature[port] = leaf_value("port:" + port, self.width)
        self.signature["const:0"] = 0
        self.signature["const:1"] = mask
        compiled = {}
        pending = []
        for name, (master, pins) in self.netlist["instances"].items():
            cell = self.cells[master]
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if cell["state"] or function is None:
                    self.signature[net] = leaf_value(f"{name}/{pin}", self.width)
                else:
                    key = (master, pin)
                    if key not in compiled:
                        expression = compile_function(function, cell["inputs"])
                        compiled[key] = eval("lambda v, MASK: " + expression)
                    pending.append((net, compiled[key], [pins.get(i) for i in cell["inputs"]], name))
        # Settle combinational cells in order of their inputs
        waiting = defaultdict(list)
        count = {}
        ready = []
        for index, (net, _, inputs, _) in enumerate(pending):
            unknown = {i for i in inputs if i is not None and self.resolve(i) not in self.signature}
            count[index] = len(unknown)
            for i in unknown:
                waiting[self.resolve(i)].append(index)
            if not unknown:
                ready.append(index)
        while ready:
            index = ready.pop()
            net, function, inputs, name = pending[index]
            values = [self.signature.get(self.resolve(i), 0) if i is not None else 0 for i in inputs]
            self.signature[net] = function(values, mask) & mask
            for follower in waiting.pop(net, []):
                count[follower] -= 1
                if count[follower] == 0:
                    ready.append(follower)
        unsettled = [pending[index][3] for index, left in count.items() if left > 0]
        if unsettled:
            raise ValueError(f"{self.name}: {len(unsettled)} cells in a loop or on undriven nets, "
                             f"first {unsettled[0]}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver and seen < 8:
            net = self.aliases[net]
            seen += 1
        return net

    def value(self, net):
        net = self.resolve(net)
        if net not in self.signature:
            raise ValueError(f"{self.name}: net {net} has no driver")
        return self.signature[net]


class Prover:
    """Proves two nets equal as functions of the registers, macros and ports
    that they read, with z3 on SMT-LIB text"""

    def __init__(self, cells, timeout):
        self.cells = cells
        self.timeout = timeout
        self.calls = 0

    def equal(self, left, right):
        lines, memo, declared = [], {}, set()

        def term(driver_of, side, net):
            key = (side, net)
            if key in memo:
                return memo[key]
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if (side, current) in memo:
                    continue
                source = driver_of(current)
                if source[0] == "const":
                    memo[(side, current)] = "true" if source[1] else "false"
                elif source[0] == "leaf":
                    name = "|" + source[1].replace("|", "_").replace("\\", "_") + "|"
                    if name not in declared:
                        lines.append(f"(declare-const {name} Bool)")
                        declared.add(name)
                    memo[(side, current)] = name
                else:
                    _, master, pins, output = source
                    cell = self.cells[master]
                    inputs = [pins.get(pin) for pin in cell["inputs"]]
                    waiting = [i for i in inputs if i is not None and (side, i) not in memo]
                    if waiting and not expanded:
                        stack.append((current, True))
                        stack.extend((i, False) for i in waiting)
                        continue
                    terms = [memo[(side, i)] if i is not None else "false" for i in inputs]
                    name = f"t{len(lines)}"
                    lines.append(f"(define-fun {name} () Bool {compile_function(cell['outputs'][output], cell['inputs'], terms)})")
                    memo[(side, current)] = name
            return memo[key]

        a = term(left[0], "left", left[1])
        b = term(right[0], "right", right[1])
        lines.append(f"(assert (not (= {a} {b})))")
        lines.append("(check-sat)")
        lines.append("(get-model)")
        self.calls += 1
        try:
            result = subprocess.run(["z3", "-smt2", f"-T:{self.timeout}", "-in"], input="\n".join(lines),
                                    capture_output=True, text=True, timeout=self.timeout + 30)
        except FileNotFoundError:
            raise SystemExit("patch: FAIL, z3 is not installed")
        except subprocess.TimeoutExpired:
            return "unknown"
        answer = result.stdout.strip().splitlines()[0] if result.stdout.strip() else "unknown"
        self.model = {name: value == "true" for name, value in
                      re.findall(r"\(define-fun \|([^|]*)\| \(\) Bool\s+(true|false)\)", result.stdout)}
        return {"unsat": "equal", "sat": "differ"}.get(answer, "unknown")


def read_positions(path):
    positions = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)), int(match.group(4)))
    if not positions:
        raise ValueError(f"{path}: no placed components")
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--routed-def", required=True, help="routed DEF, for cell positions")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that the layout rewires, such as scan outputs")
    parser.add_argument("--forms", type=int, default=12, help="cheapest forms of a patch to try")
    parser.add_argument("--search-rounds", type=int, default=6, help="searches with counterexamples")
    parser.add_argument("--proof-seconds", type=int, default=120, help="time limit of each proof")
    parser.add_argument("--inserted-pins", nargs="*", default=[],
                        help="macro inputs that the layout rewires, as INSTANCE/PIN patterns")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for pattern in args.liberty:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise SystemExit(f"patch: no Liberty file matches {pattern}")
        for path in paths:
            read_liberty(path, cells)
    print(f"patch: {len(cells)} cells read from Liberty")

    routed = Design(read_verilog(args.routed, args.top), cells, "routed")
    new = Design(read_verilog(args.new, args.top), cells, "new")
    for design in (routed, new):
        design.evaluate()
        print(f"patch: {design.name} netlist, {len(design.netlist['instances'])} cells, "
              f"{len(design.signature)} nets evaluated")
    positions = read_positions(args.routed_def)

    # Evaluate again with patterns near the differences of the first round
    differences = 0
    for name, (master, pins) in new.netlist["instances"].items():
        if cells[master]["state"] and name in routed.netlist["instances"] and "D" in pins:
            routed_pins = routed.netlist["instances"][name][1]
            if "D" in routed_pins:
                differences |= new.value(pins["D"]) ^ routed.value(routed_pins["D"])
    FOCUS.extend(bit for bit in range(3 * SEGMENT_BITS) if (differences >> bit) & 1)
    def evaluate_again():
        for design in (routed, new):
            design.width = pattern_width()
            design.mask = (1 << design.width) - 1
            design.signature = {}
            design.evaluate()

    if FOCUS:
        evaluate_again()
        print(f"patch: evaluated again with {FOCUS_BITS} patterns near {len(FOCUS)} that differ")

    routed_cells = routed.netlist["instances"]
    new_cells = new.netlist["instances"]

    # Endpoints: inputs of registers, clock gates and macros, and output ports
    changed = []
    added = []
    for name, (master, pins) in sorted(new_cells.items()):
        cell = cells[master]
        if not cell["state"]:
            continue
        if name not in routed_cells:
            added.append(name)
            continue
        routed_master, routed_pins = routed_cells[name]
        for pin in cell["inputs"]:
            if pin in cell["clocks"] or pin not in pins:
                continue
            if any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in args.inserted_pins):
                continue
            if pin not in routed_pins:
                raise SystemExit(f"patch: {name}/{pin} is not connected in the routed netlist")
            if new.value(pins[pin]) != routed.value(routed_pins[pin]):
                changed.append((name, pin))
    for port in new.netlist["outputs"]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_ports):
            continue
        if port not in routed.netlist["outputs"]:
            raise SystemExit(f"patch: output {port} is not in the routed netlist")
        if new.value(port) != routed.value(port):
            changed.append(("port", port))
    removed = sorted(name for name, (master, _) in routed_cells.items()
                     if cells[master]["state"] and not master.startswith(("DLL", "ICG"))
                     and name not in new_cells and master.startswith(("DFF", "SDF")))
    if removed:
        raise SystemExit(f"patch: the new netlist drops registers, first {removed[0]}; not handled")
    if not changed and not added:
        raise SystemExit("patch: FAIL, the netlists are the same function; nothing to patch")
    print(f"patch: {len(changed)} changed endpoints, {len(added)} new registers")
    for name, pin in changed:
        print(f"patch: changed {name}/{pin}")
    for name in added:
        print(f"patch: new register {name}")

    # Reusable nets of the routed netlist, by signature
    by_signature = defaultdict(list)

    def index_signatures():
        by_signature.clear()
        for net, value in routed.signature.items():
            if net.startswith("const:") or value in (0, routed.mask):
                continue
            by_signature[value].append(net)

    index_signatures()

    def place_of_net(net):
        points = []
        driver = routed.driver.get(net)
        for inst, _ in ([driver] if driver else []) + routed.loads.get(net, []):
            if inst in positions:
                points.append(positions[inst])
        return points

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    new_instances = {}
    new_nets = []
    connections = []
    resolved = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        new_nets.append(name)
        return name

    def resolve(net, near):
        net = new.resolve(net)
        if net in resolved:
            return resolved[net]
        if net.startswith("const:"):
            raise SystemExit(f"patch: a constant {net} feeds the patch; not handled")
        value = new.signature[net]
        candidates = by_signature.get(value, []) if reuse[0] else []
        clock_free = [c for c in candidates if not c.startswith("clknet")]
        if clock_free:
            def cost(candidate):
                points = place_of_net(candidate)
                return min((distance(p, near) for p in points), default=math.inf)
            choice = min(clock_free, key=lambda candidate: (cost(candidate), candidate))
            resolved[net] = choice
            return choice
        driver = new.driver.get(net)
        if driver is None:
            if net in new.netlist["inputs"] and net in routed.netlist["inputs"]:
                return net
            raise SystemExit(f"patch: net {net} of the new netlist has no driver and no match")
        inst, pin = driver
        master, pins = new_cells[inst]
        if cells[master]["state"]:
            if inst in added:
                output = resolved.setdefault(net, fresh_net())
                return output
            if inst in routed_cells and pin in routed_cells[inst][1]:
                return routed_cells[inst][1][pin]
            raise SystemExit(f"patch: register output {inst}/{pin} has no match in the routed netlist")
        counter[0] += 1
        copy = f"eco_cell_{counter[0]}"
        output = fresh_net()
        resolved[net] = output
        new_instances[copy] = {"master": master, "source": f"a copy of {inst}"}
        connections.append((copy, pin, output))
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                connections.append((copy, input_pin, resolve(pins[input_pin], near)))
        return output

    # Cells that a copy of a net's cone would add, without adding them
    def copy_set(net, memo):
        net = new.resolve(net)
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net in resolved or by_signature.get(new.signature.get(net)) or net.startswith("const:"):
            return memo[net]
        driver = new.driver.get(net)
        if driver is None:
            memo[net] = None
            return None
        inst, _ = driver
        master, pins = new_cells[inst]
        if cells[master]["state"]:
            memo[net] = frozenset() if inst in added else None
            return memo[net]
        needed = {inst}
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                below = copy_set(pins[input_pin], memo)
                if below is None:
                    memo[net] = None
                    return None
                needed |= below
        memo[net] = frozenset(needed)
        return memo[net]

    def cone_nets(net, limit=4000):
        seen, queue = set(), [new.resolve(net)]
        while queue and len(seen) < limit:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver and not cells[new_cells[driver[0]][0]]["state"]:
                master, pins = new_cells[driver[0]]
                queue.extend(new.resolve(pins[p]) for p in cells[master]["inputs"] if p in pins)
        return seen

    # A changed endpoint keeps its old net where the new function is the old
    # one widened or narrowed by one or two nets: new = old | X, old & X,
    # old | (X & Y) or old & (X | Y), with the cheapest X and Y to copy
    gate_of = {"or": ("OR2x2_ASAP7_75t_R", ["A", "B"]), "and": ("AND2x2_ASAP7_75t_R", ["A", "B"]),
               "or_and": ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"]), "and_or": ("OA21x2_ASAP7_75t_R", ["A1", "A2", "B"]),
               "or_two_and": ("AO221x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2", "C"])}

    def best_form(old_net, new_net):
        mask = new.mask
        old_value = routed.value(old_net)
        new_value = new.value(new_net)
        grown = new_value & ~old_value & mask
        shrunk = old_value & ~new_value & mask
        if grown and shrunk:
            return None
        pool = {}
        for net in cone_nets(new_net):
            value = new.signature.get(net)
            if value is not None and not net.startswith("const:"):
                pool.setdefault(value, ("new", net))
        for net, value in routed.signature.items():
            if not net.startswith("const:") and not net.startswith("clknet"):
                pool.setdefault(value, ("routed", net))
        for value, (kind, net) in list(pool.items()):
            pool.setdefault(~value & mask, (kind + "_inverted", net))
        memo = {}

        def cost(item):
            kind, net = item
            below = frozenset() if kind.startswith("routed") else copy_set(net, memo)
            if below is not None and kind.endswith("_inverted"):
                below = below | {"inverter:" + net}
            return below

        choices = []
        if grown:
            wide = [(v, i) for v, i in pool.items() if v & grown == grown]
            for value, item in wide:
                if value & ~new_value & mask == 0 and cost(item) is not None:
                    choices.append((len(cost(item)) + 1, "or", [item]))
            fitting = [(v, i) for v, i in wide if cost(i) is not None and len(cost(i)) <= 12]
            for a, (value_a, item_a) in enumerate(fitting):
                for value_b, item_b in fitting[a + 1:]:
                    if value_a & value_b & ~new_value & mask == 0:
                        choices.append((len(cost(item_a) | cost(item_b)) + 1, "or_and", [item_a, item_b]))
            # Two product terms that cover the growth between them, each a
            # cheap net of the new cone and a net of the routed netlist
            if min((c[0] for c in choices), default=99) > 3:
                cheap = [(v, i) for v, i in pool.items() if i[0].startswith("new") and v & grown
                         and cost(i) is not None and len(cost(i)) <= 2]
                routed_pool = [(v, i) for v, i in pool.items() if i[0].startswith("routed")]
                terms = []
                for value_a, item_a in cheap:
                    best = None
                    for value_b, item_b in routed_pool:
                        term = value_a & value_b
                        if term & grown and term & ~new_value & mask == 0:
                            covered = bin(term & grown).count("1")
                            key = (-covered, len(cost(item_b)), item_b[1])
                            if best is None or key < best[0]:
                                best = (key, term, item_b)
                    if best:
                        terms.append((best[1], item_a, best[2]))
                for a, (term_a, a1, a2) in enumerate(terms):
                    for term_b, b1, b2 in terms[a:]:
                        if (term_a | term_b) & grown == grown:
                            size = len(cost(a1) | cost(a2) | cost(b1) | cost(b2)) + 1
                            choices.append((size, "or_two_and", [a1, a2, b1, b2]))
            # The same with terms of three: the cheap net and two routed nets
            # that together select where it widens the function
            if min((c[0] for c in choices), default=99) > 4:
                terms = []
                for value_a, item_a in cheap:
                    part = value_a & grown
                    covering = [(v, i) for v, i in routed_pool if v & part == part]
                    covering = sorted(covering, key=lambda entry: (bin(entry[0]).count("1"), entry[1][1]))[:400]
                    best = None
                    for index, (value_b, item_b) in enumerate(covering):
                        both = value_a & value_b
                        if both & ~new_value & mask == 0:
                            continue
                        for value_c, item_c in covering[index + 1:]:
                            term = both & value_c
                            if term & ~new_value & mask == 0:
                                key = (len(cost(item_b) | cost(item_c)), item_b[1], item_c[1])
                                if best is None or key < best[0]:
                                    best = (key, term, item_b, item_c)
                    if best:
                        terms.append((best[1], item_a, best[2], best[3]))
                for a, (term_a, *first) in enumerate(terms):
                    for term_b, *second in terms[a + 1:]:
                        if (term_a | term_b) & grown == grown:
                            items = first + second
                            size = len(frozenset().union(*[cost(i) for i in items])) + 2
                            choices.append((size, "or_two_and3", items))
        else:
            kept = [(v, i) for v, i in pool.items() if v & new_value == new_value]
            for value, item in kept:
                if value & shrunk == 0 and cost(item) is not None:
                    choices.append((len(cost(item)) + 1, "and", [item]))
            fitting = [(v, i) for v, i in kept if cost(i) is not None and len(cost(i)) <= 12]
            for a, (value_a, item_a) in enumerate(fitting):
                for value_b, item_b in fitting[a + 1:]:
                    if (value_a | value_b) & shrunk == 0:
                        choices.append((len(cost(item_a) | cost(item_b)) + 1, "and_or", [item_a, item_b]))
        if not choices:
            return []
        return sorted(choices, key=lambda choice: (choice[0], choice[1], [i[1] for i in choice[2]]))[:args.forms]

    reconnected = []
    forms = []
    inverted_nets = {}
    prover = Prover(cells, args.proof_seconds)
    reuse = [True]

    def build_form(choice, old_net, near):
        size, kind, items = choice
        inputs = [routed.resolve(old_net)]
        for source, net in items:
            net = net if source.startswith("routed") else resolve(net, near)
            if source.endswith("_inverted"):
                if net not in inverted_nets:
                    counter[0] += 1
                    inverter = f"eco_cell_{counter[0]}"
                    inverted_nets[net] = fresh_net()
                    new_instances[inverter] = {"master": "INVx1_ASAP7_75t_R", "source": f"the inverse of {net}"}
                    connections.append((inverter, "A", net))
                    connections.append((inverter, "Y", inverted_nets[net]))
                net = inverted_nets[net]
            inputs.append(net)
        if kind == "or_two_and3":
            counter[0] += 1
            terms_gate = f"eco_cell_{counter[0]}"
            terms_net = fresh_net()
            new_instances[terms_gate] = {"master": "AO33x2_ASAP7_75t_R", "source": "the terms that widen the old function"}
            for gate_pin, net in zip(["A1", "A2", "A3", "B1", "B2", "B3"], inputs[1:]):
                connections.append((terms_gate, gate_pin, net))
            connections.append((terms_gate, "Y", terms_net))
            inputs = [inputs[0], terms_net]
            kind = "or"
        master, gate_pins = gate_of[kind]
        counter[0] += 1
        gate = f"eco_cell_{counter[0]}"
        output = fresh_net()
        new_instances[gate] = {"master": master, "source": f"the {kind.replace('_', ' ')} of the old function"}
        order = {"or": [0, 1], "and": [0, 1], "or_and": [1, 2, 0], "and_or": [1, 2, 0],
                 "or_two_and": [1, 2, 3, 4, 0]}[kind]
        for gate_pin, index in zip(gate_pins, order):
            connections.append((gate, gate_pin, inputs[index]))
        out_pin = next(iter(cells[master]["outputs"]))
        connections.append((gate, out_pin, output))
        return output

    def snapshot():
        return (dict(new_instances), list(new_nets), list(connections), dict(resolved), counter[0], dict(inverted_nets))

    def restore(state):
        new_instances.clear()
        new_instances.update(state[0])
        new_nets[:] = state[1]
        connections[:] = state[2]
        resolved.clear()
        resolved.update(state[3])
        counter[0] = state[4]
        inverted_nets.clear()
        inverted_nets.update(state[5])

    def new_driver(net):
        net = new.resolve(net)
        if net.startswith("const:"):
            return ("const", net == "const:1")
        if net in new.driver:
            inst, pin = new.driver[net]
            master, pins = new_cells[inst]
            if cells[master]["state"]:
                return ("leaf", f"{inst}/{pin}")
            return ("gate", master, pins, pin)
        if net in new.netlist["inputs"]:
            return ("leaf", "port:" + net)
        raise SystemExit(f"patch: net {net} of the new netlist has no driver")

    def patched_driver(net):
        gates = defaultdict(dict)
        for inst, pin, connected in connections:
            gates[inst][pin] = connected
        for inst, pins in gates.items():
            master = new_instances[inst]["master"]
            for pin in cells[master]["outputs"]:
                if pins.get(pin) == net:
                    return ("gate", master, pins, pin)
        for flop_name in added:
            if resolved.get(new.resolve(new_cells[flop_name][1]["QN"])) == net:
                return ("leaf", f"{flop_name}/QN")
        net = routed.resolve(net)
        if net.startswith("const:"):
            return ("const", net == "const:1")
        if net in routed.driver:
            inst, pin = routed.driver[net]
            master, pins = routed_cells[inst]
            if cells[master]["state"]:
                return ("leaf", f"{inst}/{pin}")
            return ("gate", master, pins, pin)
        if net in routed.netlist["inputs"]:
            return ("leaf", "port:" + net)
        raise SystemExit(f"patch: net {net} of the patched netlist has no driver")

    def proven(new_net, patched_net):
        return prover.equal((new_driver, new_net), (patched_driver, patched_net))

    # Each changed endpoint: the cheapest form that a proof accepts, else a
    # copy of its cone, else a copy down to the registers and ports alone
    def patch_net(label, new_net, old_net, near):
        # A disproved form gives a counterexample: evaluate again with it and
        # search again, a few rounds, before copying the cone
        for search in range(args.search_rounds if old_net else 0):
            full = copy_set(new_net, {})
            found = []
            for choice in best_form(old_net, new_net):
                if full is not None and choice[0] >= len(full):
                    continue
                state = snapshot()
                net = build_form(choice, old_net, near)
                verdict = proven(new_net, net)
                cells_added = len(new_instances) - len(state[0])
                description = f"{choice[1].replace('_', ' ')} of the old net {old_net}"
                print(f"patch: {label}: {description}, {cells_added} cells, proof {verdict}")
                if verdict == "equal":
                    forms.append(f"{label}: {description}, {cells_added} cells, proved equal to the new netlist")
                    return net
                restore(state)
                if verdict == "differ" and prover.model:
                    found.append(dict(prover.model))
            if not found:
                break
            COUNTEREXAMPLES.extend(found)
            evaluate_again()
            index_signatures()
            print(f"patch: {label}: evaluated again with {len(COUNTEREXAMPLES)} counterexamples")
        full = copy_set(new_net, {})
        attempts = [("copy", None), ("copy of the whole cone", None)]
        for kind, choice in attempts:
            state = snapshot()
            reuse[0] = kind != "copy of the whole cone"
            net = build_form(choice, old_net, near) if kind == "form" else resolve(new_net, near)
            verdict = proven(new_net, net)
            cells_added = len(new_instances) - len(state[0])
            description = (f"{choice[1].replace('_', ' ')} of the old net {old_net}" if kind == "form" else kind)
            print(f"patch: {label}: {description}, {cells_added} cells, proof {verdict}")
            if verdict == "equal":
                forms.append(f"{label}: {description}, {cells_added} cells, proved equal to the new netlist")
                reuse[0] = True
                return net
            restore(state)
        raise SystemExit(f"patch: FAIL, no patch of {label} was proved")

    for name, pin in changed:
        if name == "port":
            raise SystemExit(f"patch: output port {pin} changed; not handled")
        near = positions.get(name, (0, 0))
        old_net = routed_cells[name][1][pin]
        net = patch_net(f"{name}/{pin}", new_cells[name][1][pin], old_net, near)
        reconnected.append((name, pin, old_net, net))

    # New registers: scan flops on their nearest sibling's clock leaf
    flops = []
    for name in added:
        master, pins = new_cells[name]
        clock_pin = next(iter(cells[master]["clocks"]))
        clock_net = new.resolve(pins[clock_pin])
        siblings = [load for load, load_pin in new.loads.get(clock_net, [])
                    if load != name and load in routed_cells and load_pin in cells[new_cells[load][0]]["clocks"]]
        if not siblings:
            raise SystemExit(f"patch: new register {name} has no sibling on its clock in the routed netlist")
        stem = re.sub(r"\[\d+\].*$", "", name)
        same_bus = [s for s in siblings if s.startswith(stem + "[")]
        sibling = sorted(same_bus or siblings, key=lambda s: (-int((re.search(r"\[(\d+)\]", s) or [0, 0])[1]), s))[0]
        sibling_pins = routed_cells[sibling][1]
        near = positions[sibling]
        output = resolved.setdefault(new.resolve(pins["QN"]), fresh_net())
        data = patch_net(f"{name}/D", pins["D"], None, near)
        flops.append({"name": name, "sibling": sibling, "clock": sibling_pins["CLK"],
                      "data": data, "output": output, "scan_enable": sibling_pins["SE"]})
    for line in forms:
        print(f"patch: {line}")
    print(f"patch: {prover.calls} proofs run")

    # Stitch each new flop after its sibling: the sibling's chain successor
    # takes its scan input from the new flop instead
    for flop in flops:
        sibling = flop["sibling"]
        net = routed_cells[sibling][1]["QN"]
        path = [net]
        successor = None
        for _ in range(16):
            scan_loads = [(inst, pin) for inst, pin in routed.loads.get(net, []) if pin == "SI"]
            latch_loads = [(inst, pin) for inst, pin in routed.loads.get(net, [])
                           if routed_cells[inst][0].startswith("DLL")]
            if scan_loads or latch_loads:
                successor = (scan_loads or latch_loads)[0]
                break
            buffers = [(inst, pin) for inst, pin in routed.loads.get(net, [])
                       if re.match(r"(BUF|HB|INV)", routed_cells[inst][0]) and inst.startswith(("hold", "net", "split", "rebuffer", "scan"))]
            if not buffers:
                break
            inst = buffers[0][0]
            net = next(n for p, n in routed_cells[inst][1].items() if p in cells[routed_cells[inst][0]]["outputs"])
            path.append(net)
        if successor is None:
            raise SystemExit(f"patch: no scan successor of {sibling} found")
        flop["scan_in"] = net
        flop["successor"] = successor

    # Sweep cells that lose every load
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for name, pin, old, new_net in reconnected:
        load_count[routed.resolve(old)] = load_count.get(routed.resolve(old), 0) - 1
    for net, _ in []:
        pass
    port_nets = set(routed.netlist["outputs"]) | {left for left, _ in routed.netlist["assigns"]} | \
        {right for _, right in routed.netlist["assigns"]}
    reused = set(resolved.values()) | {net for _, _, net in connections}
    for flop in flops:
        reused |= {flop["data"], flop["scan_in"], flop["clock"], flop["scan_enable"]}
    swept = []
    queue = [routed.resolve(old) for _, _, old, _ in reconnected]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in port_nets or net in reused:
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        inst, _ = driver
        master, pins = routed_cells[inst]
        cell = cells[master]
        if cell["state"] or inst in swept:
            continue
        outputs = [n for p, n in pins.items() if p in cell["outputs"]]
        if any(load_count.get(n, 0) > 0 or n in port_nets or n in reused for n in outputs):
            continue
        swept.append(inst)
        for pin in cell["inputs"]:
            if pin in pins:
                input_net = routed.resolve(pins[pin])
                load_count[input_net] = load_count.get(input_net, 0) - 1
                queue.append(input_net)

    # Check the patch by its signatures: each patched pin must carry the new function
    mask = new.mask
    values = dict(routed.signature)
    for flop in flops:
        values[flop["output"]] = new.value(new_cells[flop["name"]][1]["QN"])
    gates = defaultdict(dict)
    for inst, pin, net in connections:
        gates[inst][pin] = net
    for _ in range(len(gates) + 1):
        progress = False
        for inst, pins in gates.items():
            master = new_instances[inst]["master"]
            cell = cells[master]
            out_pin = next(iter(cell["outputs"]))
            if pins[out_pin] in values:
                continue
            inputs = [pins.get(p) for p in cell["inputs"]]
            if all(net in values or routed.resolve(net) in values for net in inputs if net is not None):
                function = eval("lambda v, MASK: " + compile_function(cell["outputs"][out_pin], cell["inputs"]))
                vector = [values.get(net, values.get(routed.resolve(net), 0)) if net else 0 for net in inputs]
                values[pins[out_pin]] = function(vector, mask) & mask
                progress = True
        if not progress:
            break
    failures = []
    for name, pin, old, net in reconnected:
        if values.get(net, values.get(routed.resolve(net))) != new.value(new_cells[name][1][pin]):
            failures.append(f"{name}/{pin}")
    for flop in flops:
        if values.get(flop["data"], values.get(routed.resolve(flop["data"]))) != new.value(new_cells[flop["name"]][1]["D"]):
            failures.append(f"{flop['name']}/D")
    if failures:
        raise SystemExit(f"patch: FAIL, the patched function differs at {', '.join(failures)}")
    print(f"patch: every patched pin carries the new netlist's function ({len(reconnected) + len(flops)} pins)")

    # Targets for placement: the mean of each new cell's placed neighbours
    targets = {}
    neighbours = defaultdict(set)
    for inst, pin, net in connections:
        neighbours[inst].add(net)
    for flop in flops:
        targets[flop["name"]] = positions[flop["sibling"]]
    net_cells = defaultdict(set)
    for inst, pin, net in connections:
        net_cells[net].add(inst)
    for name, pin, old, net in reconnected:
        net_cells[net].add(name)
    for flop in flops:
        net_cells[flop["output"]].add(flop["name"])
        net_cells[flop["data"]].add(flop["name"])
    for _ in range(8):
        for inst in new_instances:
            points = []
            for net in neighbours[inst]:
                for other in net_cells[net] | {i for i, _ in routed.loads.get(net, [])} | \
                        ({routed.driver[net][0]} if net in routed.driver else set()):
                    if other == inst:
                        continue
                    if other in positions:
                        points.append(positions[other])
                    elif other in targets:
                        points.append(targets[other])
            if points:
                targets[inst] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in new_instances:
        if inst not in targets:
            raise SystemExit(f"patch: no placed neighbour for {inst}")

    # Write the lists for the ECO script
    def tcl(item):
        return "{" + str(item) + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/scripts/eco_patch.py from the routed and the new netlists\n")
        out.write("set eco_cells {\n")
        for inst, info in sorted(new_instances.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
            x, y = targets[inst]
            out.write(f"  {{{inst} {info['master']} {x} {y} {tcl(info['source'])}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for flop in flops:
            x, y = targets[flop["name"]]
            out.write(f"  {{{tcl(flop['name'])} {args.scan_flop} {x} {y} {tcl(flop['clock'])} {tcl(flop['data'])} "
                      f"{tcl(flop['output'])} {tcl(flop['scan_enable'])} {tcl(flop['scan_in'])} "
                      f"{tcl(flop['successor'][0])} {flop['successor'][1]} {tcl(flop['sibling'])}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n" + "".join(f"  {net}\n" for net in new_nets) + "}\n")
        out.write("set eco_connections {\n")
        for inst, pin, net in connections:
            out.write(f"  {{{tcl(inst)} {pin} {tcl(net)}}}\n")
        out.write("}\n")
        out.write("set eco_reconnections {\n")
        for name, pin, old, net in reconnected:
            out.write(f"  {{{tcl(name)} {pin} {tcl(old)} {tcl(net)}}}\n")
        out.write("}\n")
        out.write("set eco_swept {\n" + "".join(f"  {tcl(inst)}\n" for inst in swept) + "}\n")

    with open(args.report, "w") as out:
        out.write(f"changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write(f"new registers: {len(flops)}\n")
        for flop in flops:
            out.write(f"  {flop['name']} ({args.scan_flop}) clock {flop['clock']} beside {flop['sibling']}, "
                      f"scan after it, before {flop['successor'][0]}/{flop['successor'][1]}\n")
        out.write(f"new cells: {len(new_instances)}\n")
        for inst, info in sorted(new_instances.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
            out.write(f"  {inst} {info['master']}, {info['source']}\n")
        reused_nets = sorted({net for net in resolved.values() if not net.startswith("eco_net_")})
        out.write(f"reused routed nets: {len(reused_nets)}\n")
        for net in reused_nets:
            out.write(f"  {net}\n")
        out.write(f"swept cells: {len(swept)}\n")
        for inst in swept:
            out.write(f"  {inst} {routed_cells[inst][0]}\n")
    print(f"patch: {len(new_instances)} new cells, {len(flops)} new scan flops, "
          f"{len(reconnected)} reconnected pins, {len(swept)} cells swept; {args.tcl}, {args.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"patch: FAIL, {error}")
        sys.exit(1)
