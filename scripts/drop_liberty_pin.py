#!/usr/bin/env python3
"""Copy a Liberty file with the group of one pin taken out."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_liberty_pin.py LIBERTY PIN OUT")
        return 2
    source, pin, target = sys.argv[1:]
    text = open(source).read()
    match = re.search(rf'^\s*pin\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
    if not match:
        print(f"error: no pin {pin} in {source}")
        return 1
    depth = 0
    for end in range(match.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        print(f"error: the group of {pin} in {source} is not closed")
        return 1
    open(target, "w").write(text[:match.start()] + text[end + 1:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
