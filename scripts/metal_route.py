"""Route the touched nets of a metal-only change with the other nets held.

Run in OpenROAD's Python on the edited DEF. Each net that is not to be routed becomes
special, with its wire shapes as special wires, so that the router sees it only as an
obstacle. Signal nets listed in METAL_FREE_NETS, or with a wire within METAL_FREE_UM of a
touched net's pin, are routed again too; clock nets are always held. The routed nets are
written to a DEF of this session, from which their wiring is spliced into the edited DEF,
and their names to METAL_ROUTED_NETS. Where the router leaves violations, the held signal
nets that they involve are written to METAL_NEXT_FREE and the script exits with 3, so that
a next round can route them again with the touched nets.
"""

import os
import sys
import time

import odb
from openroad import Design, Tech

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
edited_def = os.environ["METAL_EDIT_DEF"]
net_list = os.environ["METAL_NETS"]
routed_def = os.environ["METAL_ROUTED_DEF"]
routed_nets = os.environ["METAL_ROUTED_NETS"]
free_margin = float(os.environ.get("METAL_FREE_UM", "0"))
free_list = os.environ.get("METAL_FREE_NETS", "")
next_free = os.environ.get("METAL_NEXT_FREE", "")
threads = int(os.environ.get("METAL_THREADS", "4"))

tech = Tech()
for lef in ("lef/sg13g2_tech.lef", "lef/sg13g2_stdcell.lef", "lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"):
    tech.readLef(os.path.join(platform, lef))
design = Design(tech)
design.readDef(edited_def)
block = design.getBlock()

touched = set(open(net_list).read().split())
found = {net.getName() for net in block.getNets() if net.getName() in touched}
missing = touched - found
if missing:
    sys.exit(f"metal route: {len(missing)} touched nets are not in the DEF, such as {sorted(missing)[0]}")

# pins of the touched nets, in buckets of 20 um
dbu = block.getDefUnits()
margin = int(free_margin * dbu)
bucket = 20 * dbu
windows = {}
if margin > 0:
    for net in block.getNets():
        if net.getName() not in touched:
            continue
        for iterm in net.getITerms():
            box = iterm.getBBox()
            window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for bx in range(window[0] // bucket, window[2] // bucket + 1):
                for by in range(window[1] // bucket, window[3] // bucket + 1):
                    windows.setdefault((bx, by), []).append(window)


def near_pin(shape):
    for bx in range(shape.xMin() // bucket, shape.xMax() // bucket + 1):
        for by in range(shape.yMin() // bucket, shape.yMax() // bucket + 1):
            for x1, y1, x2, y2 in windows.get((bx, by), ()):
                if shape.xMin() <= x2 and shape.xMax() >= x1 and shape.yMin() <= y2 and shape.yMax() >= y1:
                    return True
    return False


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() in ("CLK", "A_CLK", "GCLK"):
            return True
    return False


# nets freed by name, and beside the touched pins
freed = set()
if free_list and os.path.exists(free_list):
    for name in open(free_list).read().split():
        net = block.findNet(name)
        if net is None:
            sys.exit(f"metal route: net {name} to free is not in the DEF")
        if not is_clock(net) and not net.isSpecial():
            freed.add(name)
    print(f"metal route: {len(freed)} signal nets freed by name")
if windows:
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None or is_clock(net):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                if near_pin(path_shape.shape):
                    found = True
                    break
        if found:
            freed.add(net.getName())
    print(f"metal route: {len(freed)} signal nets within {free_margin} um of a touched pin are routed again")
routed = touched | freed
with open(routed_nets, "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(routed)))

# held nets
start = time.time()
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
                shapes += 1
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"metal route: {held} nets held as {shapes} special shapes in {time.time() - start:.0f} s, {len(routed)} to route")

# routing of the touched nets
report = os.path.join(os.path.dirname(routed_def), "metal_route_drc.rpt")
if os.path.exists(report):
    os.remove(report)
for command in (
    "set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5",
    "set_global_routing_layer_adjustment Metal2 0.65",
    "set_global_routing_layer_adjustment Metal3 0.5",
    "set_global_routing_layer_adjustment Metal4-TopMetal1 0.15",
    f"set_thread_count {threads}",
    "global_route -congestion_iterations 30 -verbose",
    f"detailed_route -output_drc {report} "
    f"-droute_end_iter {os.environ.get('METAL_ROUTE_ITERATIONS', '64')} -verbose 1",
):
    print(command)
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ return \"FAILED $message\" }} else {{ return OK }}")
    if result != "OK":
        # A pin that has lost its access point belongs to a net beside the freed ones: the
        # nets of its cell are freed for the next round.
        sys.stdout.flush()
        text = result + "\n" + (open(os.environ["METAL_LOG"]).read() if os.environ.get("METAL_LOG") else "")
        pins = [line.split("Pin ")[1].split()[0] for line in text.split("\n")
                if "DRT-1231" in line and "Pin " in line]
        print(f"metal route: {command.split()[0]} failed: {result[7:200]}")
        involved = set()
        for pin in pins:
            inst = block.findInst(pin.rsplit("/", 1)[0])
            for iterm in inst.getITerms() if inst is not None else []:
                net = iterm.getNet()
                if net is not None and not is_clock(net) and net.getSigType() not in ("POWER", "GROUND") \
                        and net.getName() not in routed:
                    involved.add(net.getName())
        if involved and next_free:
            print(f"metal route: {len(involved)} nets at pins without access freed for the next round")
            with open(next_free, "w") as handle:
                handle.write("".join(name + "\n" for name in sorted(involved)))
            sys.exit(3)
        sys.exit(1)

# every routed net must have its wiring, and the router its report
unrouted = [name for name in sorted(routed)
            if block.findNet(name) is not None and block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"metal route: {len(unrouted)} nets left without wiring, such as {unrouted[0]}")
if not os.path.exists(report):
    sys.exit("metal route: the router wrote no violation report")

design.writeDef(routed_def)
print(f"metal route: wrote {routed_def}")

# nets of the violations for a next round
if os.path.getsize(report) > 0:
    involved = set()
    for line in open(report):
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:"):
                    name = source[4:].replace("\\", "")
                    net = block.findNet(name) or block.findNet(source[4:])
                    if net is not None and source[4:] not in routed and name not in routed and not is_clock(net):
                        involved.add(net.getName())
    print(f"metal route: violations left, {len(involved)} held signal nets involved")
    if next_free:
        with open(next_free, "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(involved)))
    sys.exit(3)
