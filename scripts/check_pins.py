#!/usr/bin/env python3
# check_pins.py COMMITTED BUILT: every signal pin of a built layout on the side, layer and place
# of the committed pin list; exit 1 on any difference, a missing or an extra pin

import csv
import sys

FIELDS = ["pin", "direction", "side", "order", "layer", "position_um", "x_min_um", "y_min_um", "x_max_um", "y_max_um"]
PLACE = ["x_min_um", "y_min_um", "x_max_um", "y_max_um"]


def read_pins(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            sys.exit(f"pin check: {path} has the header {reader.fieldnames}")
        pins = {}
        for row in reader:
            if row["side"] == "area":
                continue
            if row["pin"] in pins:
                sys.exit(f"pin check: {path} lists {row['pin']} twice")
            pins[row["pin"]] = row
    if not pins:
        sys.exit(f"pin check: {path} lists no signal pin")
    return pins


committed = read_pins(sys.argv[1])
built = read_pins(sys.argv[2])
faults = []
for name in sorted(set(committed) | set(built)):
    if name not in built:
        faults.append(f"{name}: missing from the layout")
        continue
    if name not in committed:
        faults.append(f"{name}: not in the pin list")
        continue
    want = committed[name]
    have = built[name]
    for field in ["side", "layer", "order"]:
        if want[field] != have[field]:
            faults.append(f"{name}: {field} {have[field]}, listed {want[field]}")
    moved = max(abs(float(want[field]) - float(have[field])) for field in PLACE)
    if moved > 0.0005:
        faults.append(f"{name}: at ({have['x_min_um']}, {have['y_min_um']}), listed ({want['x_min_um']}, {want['y_min_um']})")

for fault in faults[:20]:
    print(f"pin check: {fault}")
if faults:
    print(f"PIN CHECK FAIL: {len(faults)} differences over {len(committed)} listed pins")
    sys.exit(1)
print(f"PIN CHECK PASS: {len(built)} signal pins on the side, layer and place of the pin list")
