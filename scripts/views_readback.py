#!/usr/bin/env python3
"""Report of the port timing read back from a Liberty model, held to the routed database."""
import argparse
import re
import sys

GROUPS = ["iq_in", "iq_out", "pwr_in", "pwr_out", "apb_in", "apb_out", "scan_in", "scan_out"]
CHECKS = ["setup", "hold"]
NUMBER = r"-?\d+(?:\.\d+)?"


def parse(path, corner, problems):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None
    run = {"path": path, "fields": {}, "arrival": {}, "groups": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("side", "corner", "database", "spef", "liberty", "sdc") and len(words) == 2:
            run["fields"][key] = words[1]
        elif key == "arrival" and len(words) == 3 and re.fullmatch(NUMBER, words[2]):
            run["arrival"][words[1]] = float(words[2])
        elif key == "block_pins":
            match = re.fullmatch(r"block_pins (\d+) of (\d+)", line)
            if not match:
                problems.append(f"{path}: cannot parse '{line}'")
                continue
            run["block_pins"] = (int(match.group(1)), int(match.group(2)))
        elif key == "group":
            match = re.fullmatch(
                rf"group (\w+) ports (\d+) setup (\d+) ({NUMBER}|none) (\S+) hold (\d+) ({NUMBER}|none) (\S+)", line)
            if not match:
                problems.append(f"{path}: cannot parse '{line}'")
                continue
            name = match.group(1)
            entry = {"ports": int(match.group(2))}
            for index, check in enumerate(CHECKS):
                timed, slack, port = match.group(3 + 3 * index, 4 + 3 * index, 5 + 3 * index)
                if slack == "none":
                    problems.append(f"{path}: group {name} has no timed {check} path")
                    slack = None
                entry[check] = (int(timed), None if slack is None else float(slack), port)
            run["groups"][name] = entry
        elif key == "end" and len(words) == 1:
            run["end"] = True
        else:
            problems.append(f"{path}: cannot parse '{line}'")
    for field in ("side", "corner", "sdc"):
        if field not in run["fields"]:
            problems.append(f"{path}: no {field} line")
    if run["fields"].get("corner", corner) != corner:
        problems.append(f"{path}: corner {run['fields']['corner']}, not {corner}")
    for clock in ("clk", "pclk"):
        if clock not in run["arrival"]:
            problems.append(f"{path}: no arrival of {clock}")
    for name in GROUPS:
        if name not in run["groups"]:
            problems.append(f"{path}: no group {name}")
    if not run.get("end"):
        problems.append(f"{path}: no end line, the run stopped early")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("block")
    parser.add_argument("flat")
    parser.add_argument("top")
    parser.add_argument("report")
    args = parser.parse_args()

    problems = []
    runs = {name: parse(path, args.corner, problems) for name, path in
            (("block", args.block), ("flat", args.flat), ("top", args.top))}
    if all(runs.values()):
        for name, side in (("block", "flat"), ("flat", "flat"), ("top", "top")):
            if runs[name]["fields"].get("side") != side:
                problems.append(f"{runs[name]['path']}: side is not {side}")
        if "block_pins" not in runs["top"]:
            problems.append(f"{args.top}: no block_pins line")
        elif runs["top"]["block_pins"][0] != runs["top"]["block_pins"][1]:
            reached, total = runs["top"]["block_pins"]
            problems.append(f"{args.top}: {total - reached} of {total} top ports reach no pin of the model")
        for clock in ("clk", "pclk"):
            measured = runs["block"]["arrival"].get(clock)
            for name in ("flat", "top"):
                if runs[name]["arrival"].get(clock) != measured:
                    problems.append(f"{runs[name]['path']}: {clock} arrival differs from the block run's {measured}")
        for group in GROUPS:
            entries = {name: runs[name]["groups"].get(group) for name in runs}
            if not all(entries.values()):
                continue
            for check in CHECKS:
                counts = {name: (entries[name]["ports"], entries[name][check][0]) for name in runs}
                if len(set(counts.values())) != 1:
                    shown = ", ".join(f"{name} {timed} of {ports}" for name, (ports, timed) in counts.items())
                    problems.append(f"group {group}: {check} paths from different ports ({shown})")

    if problems:
        for problem in problems:
            print(f"readback: {problem}", file=sys.stderr)
        print(f"readback: {args.revision} at the {args.corner} corner FAILED, {len(problems)} problems", file=sys.stderr)
        return 1

    block, flat, top = runs["block"], runs["flat"], runs["top"]
    lines = [
        f"Port timing of {args.revision} at the {args.corner} corner, read back from its Liberty model",
        "",
        f"model     {top['fields']['liberty']}",
        f"database  {block['fields']['database']}",
        f"spef      {block['fields']['spef']}",
        f"block     routed database, {block['fields']['sdc']}",
        f"flat      routed database, {flat['fields']['sdc']}",
        f"top       model at the small top, {top['fields']['sdc']}",
        f"mean register arrival: clk {block['arrival']['clk']:.4f} ns, pclk {block['arrival']['pclk']:.4f} ns",
        f"top ports on model pins: {top['block_pins'][0]} of {top['block_pins'][1]}",
        "",
        "Slack in ns. top-block is the difference asked of the model, split into flat-block",
        "(reference pins against the mean arrival) and top-flat (the model against the layout).",
    ]
    for check in CHECKS:
        lines += ["", f"{check}",
                  f"{'group':9} {'ports':>5} {'timed':>5} {'block':>8} {'flat':>8} {'top':>8} "
                  f"{'top-block':>9} {'flat-block':>10} {'top-flat':>8}  worst port (top)"]
        for group in GROUPS:
            timed, block_slack, _ = block["groups"][group][check]
            flat_slack = flat["groups"][group][check][1]
            top_slack, top_port = top["groups"][group][check][1:]
            lines.append(
                f"{group:9} {block['groups'][group]['ports']:5d} {timed:5d} {block_slack:8.4f} {flat_slack:8.4f} "
                f"{top_slack:8.4f} {top_slack - block_slack:+9.4f} {flat_slack - block_slack:+10.4f} "
                f"{top_slack - flat_slack:+8.4f}  {top_port}")
    lines += ["", "end"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
