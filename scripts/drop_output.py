#!/usr/bin/env python3
"""Copy a flat gate netlist with one output port turned into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_output.py NETLIST PORT OUT")
        return 2
    source, port, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        print(f"error: {port} is not a port of {source}")
        return 1
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)", r"\1wire\2",
                          text, count=1, flags=re.M)
    if count != 1:
        print(f"error: no output declaration of {port} in {source}")
        return 1
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
