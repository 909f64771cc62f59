#!/usr/bin/env python3
# power_table.py NETLIST WINDOW=RUN_FOLDER ...: power of a sign-off run by class, unit and register group

import argparse
import collections
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie|filltap)")
# the core clock's period, from the design description at the project's root
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json")) as design:
    CLOCK_PERIOD_NS = next(c["period_ns"] for c in json.load(design)["clocks"] if c["port"] == "clk")


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin_name, net in pin.findall(connections):
            nets = [n.strip().lstrip("\\").strip() for n in net.strip("{}").split(",")]
            pins[pin_name] = [n for n in nets if n]
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"power table: no instances read from {path}")
    return instances


def read_power(path, cells):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power table: unexpected header in {path}")
        total = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[total])
            cells[fields[0]] = fields[1]
    return power


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = entry.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2)) * CLOCK_PERIOD_NS * 1e-9
    if not activity:
        sys.exit(f"power table: no activity read from {path}")
    return activity


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if "lgcp" in cell:
        return "clock gate"
    if re.match(r"sg13g2_(sdf|df|dlh|dll)", cell):
        return "register"
    if re.match(r"(clk_|clkbuf_|clkload)", name):
        return "clock buffer"
    return "combinational"


def unit_of(name):
    top = name.split(".")[0]
    top = re.sub(r"\[\d+\]$", "", top)
    top = re.sub(r"^u_pair\d$", "u_pair", top)
    return "spares" if top.startswith("spare_") else top


def group_of(name):
    base = name.split("$")[0]
    base = re.sub(r"(\[\d+\])+$", "", base)
    base = re.sub(r"^g_lane\[\d\]", "g_lane[*]", base)
    base = re.sub(r"^g_copy\[\d\]", "g_copy[*]", base)
    base = re.sub(r"^u_pair\d", "u_pair*", base)
    return base


def clock_level(name):
    for prefix, level in (("clk_trunk_", "trunk"), ("clk_tap_", "taps"), ("clk_macro_", "SRAM drivers"),
                          ("clk_gate_", "gate branch heads"), ("clk_pad_", "branch balance pads")):
        if name.startswith(prefix):
            return level
    if name.endswith("pclk"):
        branch = "pclk"
    elif "clk_gate_" in name:
        branch = "behind gates"
    else:
        branch = "behind taps"
    return f"{'leaf' if name.startswith('clkbuf_leaf_') else 'inner'} buffers {branch}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--groups", type=int, default=40)
    options = parser.parse_args()

    windows = []
    cells = {}
    power = {}
    activity = {}
    for run in options.runs:
        window, folder = run.split("=", 1)
        windows.append(window)
        power[window] = read_power(f"{folder}/power/instances.tsv", cells)
        activity[window] = read_activity(f"{folder}/activity/activity.tcl")

    instances = parse_netlist(options.netlist)
    # fill, tap and antenna cells are in the report but not in the netlist
    missing = [name for name in power[windows[0]] if name not in instances and not PHYSICAL.match(cells[name])]
    if missing:
        sys.exit(f"power table: {len(missing)} instances of the report are not in the netlist, first {missing[0]}")

    kinds = {name: kind_of(name, cell) for name, (cell, pins) in instances.items()}
    for name in power[windows[0]]:
        kinds.setdefault(name, "physical")

    # nets to drivers and sinks
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, nets in pins.items():
            for net in nets:
                if pin_name in OUTPUT_PINS:
                    driver[net] = name
                else:
                    sinks[net].append(name)

    # combinational cells take the unit of the nearest register or macro that they feed
    unit = {}
    queue = collections.deque()
    for name, kind in kinds.items():
        if kind in ("register", "macro", "clock gate"):
            unit[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for pin_name, nets in instances[name][1].items():
            if pin_name in OUTPUT_PINS or pin_name in ("CLK", "A_CLK"):
                continue
            for net in nets:
                source = driver.get(net)
                if source and source not in unit and kinds[source] == "combinational":
                    unit[source] = unit[name]
                    queue.append(source)
    for name, kind in kinds.items():
        if kind == "combinational" and name not in unit:
            unit[name] = "ports and unreached"

    # clock of each register: the first gate above it, else the clock port
    def clock_source(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 40:
            return net
        if kinds[source] == "clock gate":
            return group_of(source).replace(".u_cell", "")
        input_pin = "A" if "A" in instances[source][1] else None
        if input_pin is None:
            return net
        return clock_source(instances[source][1][input_pin][0], depth + 1)

    def mw(window, names):
        return sum(power[window].get(name, 0.0) for name in names) * 1e3

    # classes
    classes = collections.defaultdict(list)
    for name, kind in kinds.items():
        classes[kind].append(name)
    print("Power by class (mW)")
    print()
    print(f"{'class':<28}{'cells':>8}" + "".join(f"{w:>10}" for w in windows))
    for kind in ("register", "clock gate", "clock buffer", "combinational", "macro", "physical"):
        print(f"{kind:<28}{len(classes[kind]):>8}" + "".join(f"{mw(w, classes[kind]):>10.2f}" for w in windows))
    print(f"{'total':<28}{len(kinds):>8}" + "".join(f"{mw(w, kinds):>10.2f}" for w in windows))
    print()

    # clock network by level
    levels = collections.defaultdict(list)
    for name in classes["clock buffer"]:
        levels[clock_level(name)].append(name)
    levels["clock gate cells"] = classes["clock gate"]
    print("Clock network by level (mW)")
    print()
    print(f"{'level':<28}{'cells':>8}" + "".join(f"{w:>10}" for w in windows))
    for level in sorted(levels):
        print(f"{level:<28}{len(levels[level]):>8}" + "".join(f"{mw(w, levels[level]):>10.2f}" for w in windows))
    print()

    # units by class
    by_unit = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, kind in kinds.items():
        if kind in ("register", "combinational", "macro", "clock gate"):
            by_unit[unit.get(name, unit_of(name))][kind].append(name)
    window = windows[0]
    print(f"Units by class, window {window} (mW)")
    print()
    print(f"{'unit':<22}{'flops':>7}{'registers':>11}{'comb cells':>11}{'combinational':>15}{'macros':>8}{'total':>8}")
    for name in sorted(by_unit, key=lambda u: -sum(mw(window, v) for v in by_unit[u].values())):
        parts = by_unit[name]
        total = sum(mw(window, v) for v in parts.values())
        print(f"{name:<22}{len(parts['register']):>7}{mw(window, parts['register']):>11.2f}"
              f"{len(parts['combinational']):>11}{mw(window, parts['combinational']):>15.2f}"
              f"{mw(window, parts['macro']):>8.2f}{total:>8.2f}")
    print()

    # register groups
    groups = collections.defaultdict(list)
    for name in classes["register"]:
        groups[group_of(name)].append(name)
    print("Register groups (power in mW; clocked: share of clk cycles with a clock edge at the flops;")
    print("toggles: Q transitions per bit per clk cycle)")
    print()
    shown = windows[1:] or windows
    print(f"{'group':<44}{'flops':>6}  {'clock':<34}" + "".join(f"{w:>10}" for w in windows)
          + "".join(f"{'clocked ' + w:>17}{'toggles ' + w:>17}" for w in shown))
    ranked = sorted(groups, key=lambda g: -mw(windows[0], groups[g]))
    for group in ranked[:options.groups]:
        flops = groups[group]
        clocks = collections.Counter(clock_source(instances[f][1]["CLK"][0]) for f in flops)
        clock = ", ".join(sorted(clocks)) if len(clocks) <= 2 else f"{len(clocks)} gates"
        rates = []
        for w in shown:
            clocked = [activity[w].get(f + ".CLK", 0.0) / 2 for f in flops]
            toggles = [activity[w].get(f + ".Q", 0.0) for f in flops]
            rates.append(f"{sum(clocked) / len(flops):>17.3f}{sum(toggles) / len(flops):>17.4f}")
        print(f"{group:<44}{len(flops):>6}  {clock[:34]:<34}" + "".join(f"{mw(w, flops):>10.2f}" for w in windows)
              + "".join(rates))
    rest = [f for g in ranked[options.groups:] for f in groups[g]]
    print(f"{'other groups':<44}{len(rest):>6}  {'':<34}" + "".join(f"{mw(w, rest):>10.2f}" for w in windows))


if __name__ == "__main__":
    main()
