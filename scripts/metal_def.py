"""Splice and compare the nets of a metal-only change in DEF.

splice EDITED ROUTED NETS OUT: the entries of the nets listed in NETS (one name a line) are
taken from ROUTED, every other line from EDITED.

compare BASE CHANGED NETS OUT: the components, special nets and pins of the two DEFs must be
the same, and the nets whose entries differ are written to OUT, those that are not in NETS
(moved by the router beside the routed ones) marked. A differing clock net, or a section that
cannot be found, fails the comparison.
"""

import sys


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END " + name), None)
    if start is None or end is None or end < start:
        sys.exit(f"metal def: no {name} section")
    return start, end


def entries(lines, name):
    start, end = section(lines, name)
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                sys.exit(f"metal def: unparsed line in {name}: {stripped[:60]}")
            current = stripped.split()[1]
            found[current] = [line]
            order.append(current)
        else:
            found[current].append(line)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"metal def: entry {current} in {name} has no end")
    return found, order


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def splice(edited_path, routed_path, nets_path, out_path):
    edited = read(edited_path)
    routed = read(routed_path)
    names = set(read(nets_path)) - {""}
    routed_nets, _ = entries(routed, "NETS")
    missing = sorted(name for name in names if name not in routed_nets)
    if missing:
        sys.exit(f"metal def: {len(missing)} touched nets missing from the routed DEF, such as {missing[0]}")
    edited_nets, order = entries(edited, "NETS")
    start, end = section(edited, "NETS")
    body = []
    for name in order:
        body.extend(routed_nets[name] if name in names else edited_nets[name])
    with open(out_path, "w") as handle:
        handle.write("\n".join(edited[:start + 1] + body + edited[end:]))
    print(f"metal def: {len(names)} nets spliced into {out_path}")


def compare(base_path, changed_path, nets_path, out_path):
    base = read(base_path)
    changed = read(changed_path)
    names = set(read(nets_path)) - {""}
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        base_entries, base_order = entries(base, name)
        changed_entries, changed_order = entries(changed, name)
        if base_order != changed_order or base_entries != changed_entries:
            differing = [key for key in set(base_order) | set(changed_order)
                         if base_entries.get(key) != changed_entries.get(key)]
            sys.exit(f"metal def: {name} differ in {len(differing)} entries, such as {sorted(differing)[0]}")
        print(f"metal def: {name} unchanged ({len(base_order)} entries)")
    base_nets, _ = entries(base, "NETS")
    changed_nets, _ = entries(changed, "NETS")
    differing = sorted(key for key in set(base_nets) | set(changed_nets)
                       if base_nets.get(key) != changed_nets.get(key))
    moved = [name for name in differing if name not in names]
    clocks = [name for name in differing
              if any("USE CLOCK" in line for line in (base_nets.get(name) or changed_nets.get(name)))]
    with open(out_path, "w") as handle:
        handle.write("".join(name + (" moved\n" if name in moved else "\n") for name in differing))
    print(f"metal def: {len(differing)} nets differ from the base, {len(moved)} of them moved by the router "
          f"beside the routed ones, {len(clocks)} clock nets")
    for name in moved:
        print(f"  moved: {name}")
    for name in clocks:
        print(f"  clock net changed: {name}")
    if clocks:
        sys.exit(1)


if __name__ == "__main__":
    commands = {"splice": splice, "compare": compare}
    if len(sys.argv) != 6 or sys.argv[1] not in commands:
        sys.exit(__doc__)
    commands[sys.argv[1]](*sys.argv[2:])
