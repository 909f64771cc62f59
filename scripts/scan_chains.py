#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate netlist from scan_in[i] to scan_out[i].

Writes one line per chain (index, flop count, inversions) for the shift simulation and
exits 1 when a chain is broken, forks, loops, ends on another chain's output, or when a
scan flop belongs to no chain.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


def read_netlist(path):
    ports = {}
    instances = []
    statement = []
    with open(path) as netlist:
        for line in netlist:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if not statement and not re.match(r"^\s*(sg13g2_|RM_)", line):
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                match = INSTANCE.match(text)
                if not match:
                    raise SystemExit(f"cannot read instance: {text[:120]}")
                cell, name, body = match.groups()
                pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(body)}
                instances.append((cell, name.strip(), pins))
    return ports, instances


def trace(ports, instances, chains):
    loads = defaultdict(list)
    scan_flops = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net:
                loads[net].append((cell, name, pin, pins))
        if cell.startswith("sg13g2_sdf"):
            scan_flops[name] = pins

    def targets(net):
        # follow buffers, hold delay cells and inverters to the scan inputs and ports that the net reaches
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for cell, name, pin, pins in loads[current]:
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif re.match(r"sg13g2_(buf_|inv_|dlygate4sd\d_)\d+$", cell) and pin == "A":
                    step = 1 if cell.startswith("sg13g2_inv") else 0
                    pending.append((pins.get("Y") or pins.get("X"), inversions + step))
        return found

    failures = []
    results = []
    owner = {}
    for index in range(chains):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            found = targets(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                failures.append(f"chain {index}: after {len(flops)} flops the chain reaches {what}")
                break
            kind, name, step = found[0]
            inversions += step
            if kind == "port":
                if name != f"scan_out[{index}]":
                    failures.append(f"chain {index}: ends on {name} after {len(flops)} flops")
                break
            if name in owner:
                failures.append(f"chain {index}: reaches {name} of chain {owner[name]} again")
                break
            owner[name] = index
            flops.append(name)
            pins = scan_flops[name]
            if pins.get("Q"):
                net = pins["Q"]
            elif pins.get("Q_N"):
                net = pins["Q_N"]
                inversions += 1
            else:
                failures.append(f"chain {index}: flop {name} drives nothing")
                break
        results.append((index, len(flops), inversions % 2, flops))

    orphans = sorted(set(scan_flops) - set(owner))
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    return results, len(scan_flops), failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--order", help="file for the flops of each chain, in shift order")
    arguments = parser.parse_args()

    ports, instances = read_netlist(arguments.netlist)
    results, flop_count, failures = trace(ports, instances, arguments.chains)
    with open(arguments.out, "w") as out:
        for index, length, inversions, _ in results:
            out.write(f"{index} {length} {inversions}\n")
    if arguments.order:
        with open(arguments.order, "w") as order:
            for index, _, _, flops in results:
                order.writelines(f"{index} {flop}\n" for flop in flops)
    for index, length, inversions, _ in results:
        print(f"chain {index:2d}: {length} flops" + (", inverted" if inversions else ""))
    for failure in failures:
        print(f"error: {failure}")

    total = sum(result[1] for result in results)
    if failures:
        print(f"SCAN TRACE FAIL: {len(failures)} faults in {arguments.chains} chains ({total} of {flop_count} flops traced)")
        return 1
    print(f"SCAN TRACE PASS: {arguments.chains} chains, {total} of {flop_count} scan flops, "
          f"lengths {min(r[1] for r in results)} to {max(r[1] for r in results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
