#!/usr/bin/env python3
"""Write the edit list of the VEL_ROUND engineering change for a routed base netlist."""
import argparse
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# registers of the change, each with the base registers that it may sit beside, best first
NEIGHBOURS = {
    "u_apb.ctrl_vel_round": ["u_apb.ctrl_out_shift[0]", "u_apb.ctrl_enable"]
    + [f"u_apb.ctrl_out_shift[{bit}]" for bit in range(1, 5)],
    "u_apb.payload_vel_round": ["u_apb.payload_out_shift[0]", "u_apb.payload_enable"]
    + [f"u_apb.payload_out_shift[{bit}]" for bit in range(1, 5)],
    "u_corner_turn.staged_vel_round": ["u_corner_turn.staged_out_shift[0]", "u_corner_turn.staged_enable"]
    + [f"u_corner_turn.staged_out_shift[{bit}]" for bit in range(1, 5)],
    "u_corner_turn.vel_round": [f"u_corner_turn.active_out_shift[{bit}]" for bit in range(5)],
    "u_estimator.pair_vel_round": [f"u_estimator.pair_thresh1[{bit}]" for bit in range(16)],
    "u_estimator.pixel_vel_round": [f"u_estimator.pixel_thresh1[{bit}]" for bit in range(16)],
    "u_estimator.late_vel_round": [f"u_estimator.late_tag[{bit}]" for bit in range(8)],
    "u_estimator.bin_vel_round": [f"u_estimator.theta[{bit}]" for bit in range(12, 16)]
    + [f"u_estimator.bin_tag[{bit}]" for bit in range(8)],
    "u_estimator.theta[11]": [f"u_estimator.theta[{bit}]" for bit in range(12, 16)],
}

# The leaves that the base keeps room on are listed in flow/clock_room.txt, and that
# register comes first for each new flop.
ROOM_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "clock_room.txt")


def room_first(neighbours):
    with open(ROOM_FILE) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[1] not in neighbours:
                sys.exit(f"eco_edits.py: {ROOM_FILE}: unexpected line {line.strip()!r}")
            register, first = fields[1], fields[0]
            neighbours[register] = [first] + [name for name in neighbours[register] if name != first]
    return neighbours


NEIGHBOURS = room_first(NEIGHBOURS)

# rounding of the velocity bin, cut in between theta[15:12] and their loads:
# vel_bin = theta[15:12] + (bin_vel_round & theta[11]), modulo 16
# Each carry is one wide gate, so that no bin is more than three gates behind the registers.
ROUND_INPUTS = ["u_estimator.theta[11]", "u_estimator.theta[12]", "u_estimator.theta[13]",
                "u_estimator.theta[14]", "u_estimator.theta[15]", "u_estimator.bin_vel_round"]
ROUND_CELLS = [
    ("sg13g2_nand2_1", {"A": "theta[11]", "B": "bin_vel_round", "Y": "carry_n_0"}),
    ("sg13g2_xnor2_1", {"A": "theta[12]", "B": "carry_n_0", "Y": "vel_bin_0"}),
    ("sg13g2_nand3_1", {"A": "theta[11]", "B": "bin_vel_round", "C": "theta[12]", "Y": "carry_n_1"}),
    ("sg13g2_xnor2_1", {"A": "theta[13]", "B": "carry_n_1", "Y": "vel_bin_1"}),
    ("sg13g2_nand4_1", {"A": "theta[11]", "B": "bin_vel_round", "C": "theta[12]", "D": "theta[13]",
                        "Y": "carry_n_2"}),
    ("sg13g2_xnor2_1", {"A": "theta[14]", "B": "carry_n_2", "Y": "vel_bin_2"}),
    ("sg13g2_nor2b_1", {"A": "carry_n_2", "B_N": "theta[14]", "Y": "carry_3"}),
    ("sg13g2_xor2_1", {"A": "theta[15]", "B": "carry_3", "X": "vel_bin_3"}),
]
# The bin logic that reads theta[15:12] lies about 1 mm from the angle register, beside the
# bin tag registers, where the base already repeats theta[15:13]. The rounding sits there,
# beside bin_vel_round. theta[11] and theta[12] reach it through a buffer each, placed at
# the angle register, and each rounded bit leaves through a buffer, because the moved
# loads lie up to 600 um from the rounding.
ROUND_NEAR = "u_estimator.bin_tag[0]"
DRIVE_NEAR = "u_estimator.theta[12]"
DRIVEN = ["theta[11]", "theta[12]"]
DRIVE_CELL = "sg13g2_buf_4"

# APB words that the decoders know, with other addresses drawn now and then
APB_WORDS = list(range(0x00, 0x11))


def die(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_cells(path):
    text = open(path).read()
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^\";\n]*)\"?\s*;", text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False})
            elif group in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                pin = name
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif match.group(0) == "}":
            if not stack:
                die(f"unbalanced braces in {path}")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pin = None
        elif cell is not None and pin is not None:
            key, value = match.group(3), match.group(4).strip()
            if key == "direction" and pin not in cell["pins"]:
                cell["pins"][pin] = value
            elif key == "function" and "ff" not in stack and "latch" not in stack:
                cell["functions"][pin] = value
    return cells


def compile_function(expression):
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    code = re.sub(r"(?<![\w'])1(?![\w'])", "mask", code)
    return eval(f"lambda v, mask: ({code}) & mask")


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
    return parts


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.cells = {}
        self.widths = {}
        self.parse(open(path).read())
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expression)
        if match:
            value = int(match.group(3), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(match.group(1))))]
        match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
        if match and match.group(1) in self.widths:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        text = re.sub(r"\\(\S+)\s", lambda match: match.group(1) + " ", text)
        body = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;(.*)\bendmodule\b", text, re.S)
        if not body:
            die(f"no module in {self.path}")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if match:
                kind, high, low, names = match.groups()
                for name in (name.strip() for name in names.split(",")):
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind in ("input", "output"):
                        for bit in self.bits(name) if high is not None else [name]:
                            self.ports[bit] = kind
                continue
            match = re.fullmatch(r"(\w+)\s+(\S+)\s*\((.*)\)", statement, re.S)
            if not match:
                die(f"{self.path}: cannot read '{statement[:100]}'")
            master, name, connections = match.groups()
            if master not in self.library:
                die(f"{self.path}: {name} is a {master}, which no Liberty file describes")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = self.bits(expression)
            self.cells[name] = [master, pins]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = self.library[master]["pins"]
            for pin, nets in pins.items():
                bus = len(nets) > 1
                for position, net in enumerate(nets):
                    pin_bit = f"{pin}[{len(nets) - 1 - position}]" if bus else pin
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    elif directions.get(pin) == "input":
                        self.loads[net].append((name, pin_bit))
                    elif pin not in ("VDD", "VSS"):
                        die(f"{self.path}: pin {pin} of {master} has no direction")

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin)
        return nets[0] if nets else None

    def master(self, name):
        return self.cells[name][0]

    def is_buffer(self, name):
        functions = self.library[self.master(name)]["functions"]
        return not self.library[self.master(name)]["sequential"] and list(functions.values()) == ["A"]


def clock_source(netlist, net):
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in netlist.driver:
            return ("none", net)
        name, _ = netlist.driver[net]
        if netlist.is_buffer(name) or netlist.master(name).startswith("sg13g2_inv"):
            net = netlist.net(name, "A")
        else:
            return ("cell", name)
    return ("none", net)


# spare cells of the base have no function and no counterpart in the changed netlist
def is_spare(instance):
    return instance.startswith("spare_")


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def leaf_value(key):
    if key[0] == "port" and key[1].startswith("apb_paddr["):
        bit = int(key[1][10:-1])
        draw = random.Random("apb_paddr")
        words = [draw.choice(APB_WORDS) if draw.random() < 0.9 else draw.getrandbits(10) for _ in range(WIDTH)]
        return sum((((word << 2) >> bit) & 1) << position for position, word in enumerate(words))
    return random.Random(":".join(key)).getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist, forced=None):
        self.netlist = netlist
        self.forced = forced or {}
        self.values = {}
        self.functions = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in ("1'b0", "1'b1"):
            return 0 if net == "1'b0" else MASK
        if netlist.ports.get(net) == "input":
            return leaf_value(("port", net))
        if net not in netlist.driver:
            die(f"{netlist.path}: net {net} has no driver")
        name, pin = netlist.driver[net]
        cell = netlist.library[netlist.master(name)]
        if cell["sequential"]:
            value = self.forced.get(register_name(name))
            if value is None:
                value = leaf_value(("register", register_name(name)))
            return value ^ MASK if pin.endswith("_N") else value
        if not cell["functions"]:
            return leaf_value(("macro", name, pin))
        return None

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = {p: nets[0] for p, nets in pins.items()
                      if netlist.library[master]["pins"].get(p) == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(netlist.library[master]["functions"][pin])
            values[current] = self.functions[key]({p: values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return values[net]


class Term:
    """An SMT-LIB Boolean term, built by the same cell functions that the simulator runs."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return TRUE if value else FALSE

    def __and__(self, other):
        other = Term.of(other)
        if self is FALSE or other is FALSE:
            return FALSE
        if self is TRUE:
            return other
        if other is TRUE:
            return self
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        other = Term.of(other)
        if self is TRUE or other is TRUE:
            return TRUE
        if self is FALSE:
            return other
        if other is FALSE:
            return self
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    def __invert__(self):
        return FALSE if self is TRUE else TRUE if self is FALSE else Term(f"(not {self.text})")

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


TRUE, FALSE = Term("true"), Term("false")


class Proof:
    """Nets of the base and the changed netlist in one SMT query. Leaves are the simulator's:
    ports, registers by instance and macro pins, so that both netlists read the same ones."""

    TIMEOUT_S = 60

    def __init__(self, library):
        self.library = library
        self.lines = []
        self.names = {}
        self.leaves = {}

    def leaf(self, netlist, net):
        if net in ("1'b0", "1'b1"):
            return TRUE if net == "1'b1" else FALSE
        if netlist.ports.get(net) == "input":
            return self.variable(("port", net))
        if net not in netlist.driver:
            die(f"{netlist.path}: net {net} has no driver")
        name, pin = netlist.driver[net]
        cell = self.library[netlist.master(name)]
        if cell["sequential"]:
            value = self.variable(("register", register_name(name)))
            return ~value if pin.endswith("_N") else value
        if not cell["functions"]:
            return self.variable(("macro", name, pin))
        return None

    def variable(self, key):
        if key not in self.leaves:
            self.leaves[key] = Term(f"leaf_{len(self.leaves)}")
            self.lines.append(f"(declare-const {self.leaves[key].text} Bool)")
        return self.leaves[key]

    def net(self, netlist, net):
        stack = [net]
        names = self.names
        while stack:
            current = stack[-1]
            key = (id(netlist), current)
            if key in names:
                stack.pop()
                continue
            leaf = self.leaf(netlist, current)
            if leaf is not None:
                names[key] = leaf
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.cells[name]
            inputs = {p: nets[0] for p, nets in pins.items() if self.library[master]["pins"].get(p) == "input"}
            missing = [n for n in inputs.values() if (id(netlist), n) not in names]
            if missing:
                stack.extend(missing)
                continue
            function = compile_function(self.library[master]["functions"][pin])
            value = Term.of(function({p: names[(id(netlist), n)] for p, n in inputs.items()}, TRUE))
            term = Term(f"net_{len(names)}")
            self.lines.append(f"(define-fun {term.text} () Bool {value.text})")
            names[key] = term
            stack.pop()
        return names[(id(netlist), net)]

    def equal(self, left, right):
        """True only when the solver shows that no input tells the two terms apart."""
        text = "\n".join(self.lines + [f"(assert (not (= {left.text} {right.text})))", "(check-sat)", ""])
        try:
            result = subprocess.run(["z3", "-in", "-smt2", f"-T:{self.TIMEOUT_S}"], input=text,
                                    capture_output=True, text=True, timeout=self.TIMEOUT_S + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            die(f"the SMT solver did not answer: {error}")
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] not in ("sat", "unsat", "unknown", "timeout"):
            die(f"the SMT solver gave no verdict: {result.stdout.strip()[:200]} {result.stderr.strip()[:200]}")
        return answer[0] == "unsat"


class Prover:
    """Proofs that one net of either netlist stands for another, kept for reuse."""

    def __init__(self, library):
        self.library = library
        self.results = {}
        self.count = Counter()

    def same(self, left_netlist, left, right_netlist, right, inverted=False):
        key = (id(left_netlist), left, id(right_netlist), right, inverted)
        if key not in self.results:
            proof = Proof(self.library)
            first = proof.net(left_netlist, left)
            second = proof.net(right_netlist, right)
            self.results[key] = proof.equal(first, ~second if inverted else second)
            self.count["proved" if self.results[key] else "refused"] += 1
        return self.results[key]


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_spare(name):
            continue
        cell = netlist.library[master]
        for pin, nets in pins.items():
            if cell["pins"].get(pin) != "input" or pin in ("CLK", "SCD", "SCE"):
                continue
            for position, net in enumerate(nets):
                pin_bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                key = register_name(name) if cell["sequential"] else name
                if cell["sequential"] or not cell["functions"]:
                    found[(key, pin_bit)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


# self-test netlists: strobes that decode a held 16-bit address
SELFTEST_BITS = 16


def decoder(address, output, form):
    cells = [f"  sg13g2_inv_1 inv_{output}_{bit} (.A(addr_{bit}), .Y(addr_n_{output}_{bit}));"
             for bit in range(SELFTEST_BITS)]
    literals = [f"addr_{bit}" if address >> bit & 1 else f"addr_n_{output}_{bit}" for bit in range(SELFTEST_BITS)]
    first, last = ("sg13g2_and4_1", "X") if form == "and" else ("sg13g2_nand4_1", "Y")
    for group in range(4):
        pins = ", ".join(f".{pin}({literals[4 * group + index]})" for index, pin in enumerate("ABCD"))
        cells.append(f"  {first} {form}_{output}_{group} ({pins}, .{last}({output}_{group}));")
    pins = ", ".join(f".{pin}({output}_{group})" for group, pin in enumerate("ABCD"))
    cells.append(f"  {'sg13g2_and4_1' if form == 'and' else 'sg13g2_nor4_1'} {output}_top ({pins}, "
                 f".{'X' if form == 'and' else 'Y'}({output}));")
    return cells


def selftest_netlist(path, strobes):
    outputs = [name for name, _, _ in strobes]
    lines = [f"module selftest (clk, rst_n, {', '.join(outputs)});", "  input clk;", "  input rst_n;"]
    lines += [f"  output {name};" for name in outputs]
    for bit in range(SELFTEST_BITS):
        lines.append(f"  sg13g2_dfrbpq_1 addr_reg_{bit} (.CLK(clk), .D(addr_{bit}), .RESET_B(rst_n), .Q(addr_{bit}));")
    for name, address, form in strobes:
        lines += decoder(address, name, form)
    open(path, "w").write("\n".join(lines + ["endmodule", ""]))
    return path


def selftest(library, folder):
    # The changed netlist decodes address 0x0004. The base holds the decode of 0x0008, which
    # reads the same registers and agrees with it on every random pattern, and the decode of
    # 0x0004 built of other gates. The first must be refused and the second proved.
    os.makedirs(folder, exist_ok=True)
    changed = Netlist(selftest_netlist(os.path.join(folder, "changed.v"), [("strobe", 0x0004, "and")]), library)
    base = Netlist(selftest_netlist(os.path.join(folder, "base.v"),
                                    [("other", 0x0008, "and"), ("same", 0x0004, "nor")]), library)
    changed_sim, base_sim = Simulator(changed), Simulator(base)
    agree = changed_sim.value("strobe") == base_sim.value("other")
    if not agree:
        die("eco edits selftest: the offered strobe does not agree on the random patterns, so it proves nothing")
    prover = Prover(library)
    wrong = prover.same(changed, "strobe", base, "other")
    right = prover.same(changed, "strobe", base, "same")
    print(f"eco edits selftest: the strobes of 0x0008 and 0x0004 agree on {WIDTH} of {WIDTH} random patterns "
          f"and read the same {SELFTEST_BITS} registers")
    print(f"eco edits selftest: the solver {'took' if wrong else 'refused'} the strobe of 0x0008, "
          f"and {'proved' if right else 'refused'} the strobe of 0x0004 built of other gates")
    if wrong or not right:
        print("ECO EDITS SELFTEST FAIL")
        sys.exit(1)
    print("ECO EDITS SELFTEST PASS: the agreeing strobe of another address was refused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="netlist of the routed base")
    parser.add_argument("--changed", help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--out")
    parser.add_argument("--selftest", metavar="FOLDER",
                        help="offer a strobe that agrees on random patterns but decodes another address")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        library.update(liberty_cells(path))
    if arguments.selftest:
        selftest(library, arguments.selftest)
        return
    if not (arguments.base and arguments.changed and arguments.out):
        parser.error("--base, --changed and --out are needed")
    base = Netlist(arguments.base, library)
    changed = Netlist(arguments.changed, library)
    base_sim = Simulator(base)
    changed_sim = Simulator(changed)

    # registers
    base_registers = {register_name(n): n for n, (m, _) in base.cells.items()
                      if library[m]["sequential"] and not is_spare(n)}
    changed_registers = {register_name(n): n for n, (m, _) in changed.cells.items() if library[m]["sequential"]}
    lost = sorted(set(base_registers) - set(changed_registers))
    if lost:
        die(f"the changed netlist lacks {len(lost)} base registers, first {lost[0]}")
    added = sorted(set(changed_registers) - set(base_registers))
    if sorted(added) != sorted(NEIGHBOURS):
        die(f"new registers {added} are not those of the change {sorted(NEIGHBOURS)}")

    # every base net by value
    by_value = defaultdict(list)
    for net in list(base.driver) + [p for p, d in base.ports.items() if d == "input"]:
        by_value[base_sim.value(net)].append(net)
    constant = {0, MASK}

    edits = {"nets": [], "registers": [], "cells": [], "moves": [], "removes": [], "signals": {}}

    def buffered(net):
        driver = base.driver.get(net)
        return driver is not None and base.is_buffer(driver[0])

    # a base signal goes by its first unbuffered net and lists every net equal to it
    def signal(value, nets=None):
        nets = nets or by_value[value]
        key = min(nets, key=lambda net: (buffered(net), net))
        edits["signals"][key] = sorted(nets, key=lambda net: (net != key, net))
        return ("signal", key)

    count = Counter()

    def new_net(stem):
        count[stem] += 1
        name = f"eco_{stem}_{count[stem]}"
        edits["nets"].append(name)
        return ("net", name)

    # the new registers' outputs become leaves of the base's values
    new_q = {}
    for register in added:
        instance = changed_registers[register]
        q_net = changed.net(instance, "Q")
        value = changed_sim.value(q_net)
        new_q[value] = ("net", q_net)
        edits["nets"].append(q_net)

    copied = {}

    def tie(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return False
        cell = library[netlist.master(driver[0])]
        return not cell["sequential"] and "input" not in cell["pins"].values()

    ties = {value: [net for net in by_value[value] if tie(base, net)] for value in constant}

    # A base net stands for a changed net only where the solver proves the two equal. Random
    # patterns only propose the candidates: registers take random values there, so a strobe that
    # decodes one held address agrees on every pattern with the strobe of another, or with the
    # APB reset, and a change built on such agreement reads the wrong register.
    prover = Prover(library)

    def matches(value, net, inverted=False):
        return [candidate for candidate in by_value.get(value, [])
                if prover.same(changed, net, base, candidate, inverted)]

    # base nets proved equal to one base net
    def group(net):
        return [candidate for candidate in by_value[base_sim.value(net)]
                if candidate == net or prover.same(base, net, base, candidate)]

    def copy(net, near):
        value = changed_sim.value(net)
        if value in new_q and prover.same(changed, net, changed, new_q[value][1]):
            return new_q[value]
        if value in constant and tie(changed, net):
            if not ties[value]:
                die("the base has no tie cell of the polarity needed")
            edits["signals"][f"tie_{value & 1}"] = ties[value]
            return ("signal", f"tie_{value & 1}")
        if net in copied:
            return copied[net]
        if value in by_value and value not in constant and matches(value, net):
            copied[net] = signal(value, matches(value, net))
            return copied[net]
        if value ^ MASK in by_value and value not in constant and matches(value ^ MASK, net, inverted=True):
            output = new_net("inv")
            edits["cells"].append(("sg13g2_inv_1", output[1].replace("eco_inv", "eco_inv_cell"), near,
                                   {"A": signal(value ^ MASK, matches(value ^ MASK, net, inverted=True)), "Y": output}))
            copied[net] = output
            return output
        if net not in changed.driver:
            die(f"net {net} of the changed netlist is needed but is no function of the base")
        name, pin = changed.driver[net]
        master, pins = changed.cells[name]
        if changed.is_buffer(name):
            copied[net] = copy(pins["A"][0], near)
            return copied[net]
        if library[master]["sequential"]:
            die(f"register {name} of the changed netlist is missing from the base")
        connections = {p: copy(nets[0], near) for p, nets in pins.items()
                       if library[master]["pins"].get(p) == "input"}
        output = new_net("net")
        connections[pin] = output
        small = re.sub(r"_\d+$", "_1", master)
        edits["cells"].append((small if small in library else master, output[1].replace("eco_net", "eco_cell"),
                               near, connections))
        copied[net] = output
        return output

    # new registers with their next state
    for register in added:
        instance = changed_registers[register]
        master = changed.master(instance)
        reset = changed.net(instance, "RESET_B")
        if reset is not None and changed_sim.value(reset) != MASK:
            die(f"{instance} has a reset pin that is not tied off")
        data = copy(changed.net(instance, "D"), instance)
        scan_master = master.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")
        if scan_master not in library:
            die(f"{master} of {instance} has no scan twin")
        clock = clock_source(changed, changed.net(instance, "CLK"))
        neighbours = [base_registers[n] for n in NEIGHBOURS[register]
                      if n in base_registers and clock_source(base, base.net(base_registers[n], "CLK")) == clock]
        if not neighbours:
            die(f"no neighbour of {register} is clocked like it, from {clock[1]}")
        edits["registers"].append((instance, scan_master, changed.net(instance, "Q"), data, neighbours))

    # rounding cut
    round_nets = {}
    for register in ROUND_INPUTS:
        short = register.split(".")[-1]
        if register in base_registers:
            round_nets[short] = ("signal", base.net(base_registers[register], "Q"))
            edits["signals"][round_nets[short][1]] = [round_nets[short][1]]
        else:
            round_nets[short] = ("net", changed.net(changed_registers[register], "Q"))
    for short in DRIVEN:
        far = ("net", f"eco_{short.replace('[', '_').replace(']', '')}_far")
        edits["nets"].append(far[1])
        edits["cells"].append((DRIVE_CELL, f"eco_drive_{short.replace('[', '_').replace(']', '')}",
                               base_registers[DRIVE_NEAR], {"A": round_nets[short], "X": far}))
        round_nets[short] = far
    for number, (master, pins) in enumerate(ROUND_CELLS, 1):
        connections = {}
        for pin, local in pins.items():
            if local not in round_nets:
                round_nets[local] = ("net", f"eco_{local}")
                edits["nets"].append(f"eco_{local}")
            connections[pin] = round_nets[local]
        edits["cells"].append((master, f"eco_round_{number}", base_registers[ROUND_NEAR], connections))

    # theta[15:12] loads, but for the registers' own hold paths and the scan path
    hold = set()
    for bit in range(12, 16):
        pending = [base.net(base_registers[f"u_estimator.theta[{bit}]"], "D")]
        while pending:
            net = pending.pop()
            if net not in base.driver:
                continue
            name, _ = base.driver[net]
            master, pins = base.cells[name]
            if library[master]["sequential"] or name in hold:
                continue
            hold.add(name)
            pending += [nets[0] for p, nets in pins.items() if library[master]["pins"].get(p) == "input"]

    def keeps(net):
        for name, pin in base.loads[net]:
            if name in hold or pin == "SCD":
                return True
            if base.is_buffer(name) and keeps(base.net(name, "X")):
                return True
        return False

    def move_loads(net, target):
        for name, pin in base.loads[net]:
            if name in hold or pin == "SCD":
                continue
            if base.is_buffer(name) and keeps(base.net(name, "X")):
                move_loads(base.net(name, "X"), target)
                continue
            if not base.is_buffer(name) and base.master(name).startswith("sg13g2_inv") and keeps(base.net(name, "Y")):
                die(f"inverter {name} on theta feeds both the hold path and the bin")
            edits["moves"].append((name, pin, target))

    for bit in range(4):
        out = ("net", f"eco_vel_bin_{bit}_out")
        edits["nets"].append(out[1])
        edits["cells"].append((DRIVE_CELL, f"eco_round_out_{bit}", base_registers[ROUND_NEAR],
                               {"A": round_nets[f"vel_bin_{bit}"], "X": out}))
        move_loads(base.net(base_registers[f"u_estimator.theta[{12 + bit}]"], "Q"), out)

    # apply to a copy of the base and compare every endpoint
    def resolve(reference):
        kind, name = reference
        return edits["signals"][name][0] if kind == "signal" else name

    def patched_netlist():
        netlist = Netlist.__new__(Netlist)
        netlist.path, netlist.library, netlist.ports, netlist.widths = "patched base", library, base.ports, base.widths
        netlist.cells = {name: [master, dict(pins)] for name, (master, pins) in base.cells.items()}
        for instance, master, q_net, data, neighbours in edits["registers"]:
            netlist.cells[instance] = [master, {"D": [resolve(data)], "Q": [q_net], "RESET_B": [ties[MASK][0]]}]
        for master, name, near, connections in edits["cells"]:
            netlist.cells[name] = [master, {pin: [resolve(reference)] for pin, reference in connections.items()}]
        for name, pin, target in edits["moves"]:
            netlist.cells[name][1][pin] = [resolve(target)]
        for name in edits["removes"]:
            del netlist.cells[name]
        netlist.index()
        return netlist

    reference_points = endpoints(changed)

    def compare():
        patched = patched_netlist()
        patched_points = endpoints(patched)
        patched_sim = Simulator(patched)
        differ = []
        for key, net in reference_points.items():
            if key not in patched_points:
                die(f"endpoint {key} of the changed netlist is missing")
            if changed_sim.value(net) != patched_sim.value(patched_points[key]):
                differ.append(key)
        return differ

    differ = compare()

    def cone_nets(netlist, net):
        found, pending = set(), [net]
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.add(current)
            if current in netlist.driver:
                name, _ = netlist.driver[current]
                master, pins = netlist.cells[name]
                if not library[master]["sequential"] and library[master]["functions"]:
                    pending += [nets[0] for p, nets in pins.items() if library[master]["pins"].get(p) == "input"]
        return found

    def term_patch(register, old_net, near):
        # new = old | (r & q), r a new register and q one base net or the AND of two, taken
        # only where the solver proves the term
        old = base_sim.value(old_net)
        data = changed.net(changed_registers[register], "D")
        for new_register in added:
            low_sim = Simulator(changed, {new_register: 0})
            high_sim = Simulator(changed, {new_register: MASK})
            if low_sim.value(data) != old:
                continue
            high = high_sim.value(data)
            if old & ~high & MASK:
                continue
            need = high & ~old & MASK
            q_net = new_q[leaf_value(("register", new_register))][1]

            def proposals():
                for value in by_value:
                    if value not in constant and value & ~high & MASK == 0 and need & ~value == 0:
                        yield [value]
                values = sorted({changed_sim.value(n) for n in cone_nets(changed, data)} & set(by_value) - constant)
                for first in range(len(values)):
                    for second in range(first + 1, len(values)):
                        both = values[first] & values[second]
                        if both & ~high & MASK == 0 and need & ~both == 0:
                            yield [values[first], values[second]]

            for values in proposals():
                factors = [min(by_value[value], key=lambda net: (buffered(net), net)) for value in values]
                proof = Proof(library)
                term = proof.net(changed, q_net)
                for factor in factors:
                    term = term & proof.net(base, factor)
                proved = proof.equal(proof.net(changed, data), proof.net(base, old_net) | term)
                prover.count["proved" if proved else "refused"] += 1
                if proved:
                    break
            else:
                continue
            factors = [signal(None, group(factor)) for factor in factors]
            term = factors[0]
            if len(factors) == 2:
                term = new_net("net")
                edits["cells"].append(("sg13g2_and2_1", term[1].replace("eco_net", "eco_cell"), near,
                                       {"A": factors[0], "B": factors[1], "X": term}))
            output = new_net("net")
            edits["cells"].append(("sg13g2_a21o_1", output[1].replace("eco_net", "eco_cell"), near,
                                   {"A1": new_q[leaf_value(("register", new_register))], "A2": term,
                                    "B1": signal(None, group(old_net)), "X": output}))
            return output
        return None

    # registers that still differ: an OR term where one serves, else a copy of their next state
    for register, pin in differ:
        if register not in base_registers or pin != "D":
            die(f"endpoint {register}/{pin} differs and is not a register's next state")
        instance = base_registers[register]
        net = base.net(instance, "D")
        load = (instance, "D")
        while net in base.driver and base.is_buffer(base.driver[net][0]) and len(base.loads[net]) == 1:
            load = (base.driver[net][0], "A")
            net = base.net(load[0], "A")
        target = term_patch(register, net, instance) or copy(changed.net(changed_registers[register], "D"), instance)
        edits["moves"].append((load[0], load[1], target))

    # logic that no longer drives anything stays in place, since the change moves no base cell
    # and removes none
    def unloaded(netlist, name):
        master, pins = netlist.cells[name]
        cell = library[master]
        if cell["sequential"] or not cell["functions"] or name.startswith("eco_"):
            return False
        outputs = [nets[0] for p, nets in pins.items() if cell["pins"].get(p) == "output"]
        return bool(outputs) and all(not netlist.loads.get(net) and netlist.ports.get(net) != "output"
                                     for net in outputs)

    idle = {name for name in base.cells if unloaded(base, name)}
    patched = patched_netlist()
    left = [name for name in patched.cells if name not in idle and unloaded(patched, name)]
    print(f"eco edits: {len(left)} base cells left without loads, kept in place")

    differ = compare()
    if differ:
        die(f"{len(differ)} endpoints still differ after the edits, first {differ[0]}")
    print(f"eco edits: {prover.count['proved']} substitutes proved equal by the SMT solver, "
          f"{prover.count['refused']} candidates refused")

    write(arguments.out, edits, arguments, len(reference_points))


def tcl(text):
    return "{" + text + "}"


def reference_text(reference):
    kind, name = reference
    return f"{kind} {name}" if kind == "signal" else f"net {name}"


def write(path, edits, arguments, checked):
    lines = [
        "# generated by scripts/eco_edits.py from",
        f"#   {arguments.base}",
        f"#   {arguments.changed}",
        "# edit the generator, not this file",
        "",
        "# base signals that new cells may take, each with its equal nets",
    ]
    used = set()
    for master, name, near, connections in edits["cells"]:
        used |= {reference[1] for reference in connections.values() if reference[0] == "signal"}
    for register in edits["registers"]:
        if register[3][0] == "signal":
            used.add(register[3][1])
    for name, pin, target in edits["moves"]:
        if target[0] == "signal":
            used.add(target[1])
    for key in sorted(used):
        lines.append(f"eco_signal {tcl(key)} {{{' '.join(tcl(n) for n in edits['signals'][key])}}}")
    lines += ["", "# new nets"]
    lines += [f"eco_net {tcl(name)}" for name in edits["nets"]]
    lines += ["", "# new registers: instance, master, output, next state, neighbours"]
    for instance, master, q_net, data, neighbours in edits["registers"]:
        lines.append(f"eco_register {tcl(instance)} {master} {tcl(q_net)} {{{reference_text(data)}}} "
                     f"{{{' '.join(tcl(n) for n in neighbours)}}}")
    lines += ["", "# new gates: master, instance, register beside which it goes, connections"]
    for master, name, near, connections in edits["cells"]:
        pins = " ".join(f"{pin} {{{reference_text(reference)}}}" for pin, reference in connections.items())
        lines.append(f"eco_cell {master} {name} {tcl(near)} {{{pins}}}")
    lines += ["", "# loads moved to new nets"]
    for name, pin, target in edits["moves"]:
        lines.append(f"eco_move {tcl(name)} {pin} {{{reference_text(target)}}}")
    lines += ["", "# cells left without loads"]
    lines += [f"eco_remove {tcl(name)}" for name in edits["removes"]]
    open(path, "w").write("\n".join(lines) + "\n")

    masters = Counter(cell[0] for cell in edits["cells"])
    print(f"eco edits: {len(edits['registers'])} registers, {len(edits['cells'])} gates, "
          f"{len(edits['moves'])} loads moved, {len(edits['removes'])} cells removed")
    print("gates: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"eco edits: every one of {checked} endpoints matches the changed netlist on {WIDTH} random patterns")
    print(f"eco edits: written to {path} (generated by scripts/eco_edits.py)")


if __name__ == "__main__":
    main()
