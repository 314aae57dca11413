#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : deliberate test faults in a written netlist
# ============================================================================

import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\w+)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
PASSING = ("BUF", "INV", "CKINV", "HB")
OUTPUTS = {"Y", "QN", "Q", "GCLK"}


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (master, pins, match.span(3))
    return text, cells


def connectivity(cells):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return loads, drivers


def reconnect(text, cells, name, pin, value):
    start, end = cells[name][2]
    body = text[start:end]
    edited, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()\s]*)\s*\)" % pin, ".%s(%s)" % (pin, value), body)
    if count != 1:
        sys.exit("netlist fault: pin %s of %s not found" % (pin, name))
    return text[:start] + edited + text[end:]


def reaches_scan_input(net, cells, loads, depth=0):
    for name, pin in loads[net]:
        master, pins, _ = cells[name]
        if pin == "SI" and master.startswith("SDF"):
            return name
        if pin == "A" and master.startswith(PASSING) and depth < 8:
            found = reaches_scan_input(pins.get("Y", ""), cells, loads, depth + 1)
            if found:
                return found
    return None


def cut_chain(path):
    text, cells = read(path)
    loads, drivers = connectivity(cells)

    # Two hold buffers in a row, the first driving the second alone
    for name in sorted(cells):
        master, pins, _ = cells[name]
        if not (name.startswith("hold") and master.startswith("BUF")):
            continue
        first = drivers.get(pins.get("A", ""))
        if first is None or not first.startswith("hold") or not cells[first][0].startswith("BUF"):
            continue
        if loads[pins["A"]] != [(name, "A")]:
            continue
        flop = reaches_scan_input(pins["Y"], cells, loads)
        if flop is None:
            continue
        text = reconnect(text, cells, name, "A", "")
        with open(path, "w") as handle:
            handle.write(text)
        print("netlist fault: %s cut from %s (net %s), ahead of %s" % (name, first, pins["A"], flop))
        return
    sys.exit("netlist fault: no pair of hold buffers on a scan link")


def cut_link(path):
    text, cells = read(path)
    loads, drivers = connectivity(cells)

    # A flop whose SI comes from another flop's QN, through buffers at most
    for name in sorted(cells):
        master, pins, _ = cells[name]
        if not master.startswith("SDF") or not pins.get("SI"):
            continue
        net = pins["SI"]
        passed = []
        source = drivers.get(net)
        while source is not None and cells[source][0].startswith(PASSING) and len(passed) < 8:
            passed.append(source)
            source = drivers.get(cells[source][1].get("A", ""))
        if source is None or source == name:
            continue
        source_master, source_pins, _ = cells[source]
        feeding = cells[passed[-1]][1].get("A") if passed else net
        if not source_master.startswith("SDF") or source_pins.get("QN") != feeding:
            continue
        text = reconnect(text, cells, name, "SI", "")
        with open(path, "w") as handle:
            handle.write(text)
        print("netlist fault: SI of %s opened (net %s), fed by QN of %s through %d cells"
              % (name, net, source, len(passed)))
        return
    sys.exit("netlist fault: no scan link from one flop's QN to another's SI")


def drop_reset(path, register):
    text, cells = read(path)
    loads, drivers = connectivity(cells)

    # Reset nets and their polarity, from the synchronizer's select cell
    reset_cell = "\\u_core_reset.u_bypass"
    if reset_cell not in cells:
        sys.exit("netlist fault: no %s" % reset_cell)
    polarity = {cells[reset_cell][1]["Y"]: 0}
    pending = list(polarity)
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            master, pins, _ = cells[name]
            output = pins.get("Y", "")
            if pin == "A" and master.startswith(PASSING) and output and output not in polarity:
                polarity[output] = polarity[net] ^ master.startswith(("INV", "CKINV"))
                pending.append(output)

    flops = [name for name in cells
             if name.lstrip("\\").startswith(register + "$") and cells[name][0].startswith("SDF")]
    if len(flops) != 1:
        sys.exit("netlist fault: %d registers named %s" % (len(flops), register))
    gate = drivers.get(cells[flops[0]][1]["D"])
    if gate is None:
        sys.exit("netlist fault: D of %s has no driver" % flops[0])
    master, pins, _ = cells[gate]
    for pin, net in sorted(pins.items()):
        if pin not in OUTPUTS and net in polarity:
            value = "1'b%d" % polarity[net]
            text = reconnect(text, cells, gate, pin, value)
            with open(path, "w") as handle:
                handle.write(text)
            print("netlist fault: %s (%s) pin %s, reset net %s, tied to %s, so %s has no reset"
                  % (gate, master, pin, net, value, flops[0]))
            return
    sys.exit("netlist fault: no reset input on %s, the D gate of %s" % (gate, flops[0]))


USAGE = """usage:
  cut-chain NETLIST           open the scan link between two hold buffers
  cut-link NETLIST            open the scan input of a flop fed by another flop
  drop-reset NETLIST REGISTER hold the reset input of REGISTER's D gate inactive
"""


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "cut-chain":
        cut_chain(sys.argv[2])
    elif len(sys.argv) == 3 and sys.argv[1] == "cut-link":
        cut_link(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "drop-reset":
        drop_reset(sys.argv[2], sys.argv[3])
    else:
        sys.exit(USAGE)
