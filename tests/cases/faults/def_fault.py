#!/usr/bin/env python3
# ============================================================================
# def_fault.py : deliberate test faults in a layout DEF
# ============================================================================

import re
import sys
from collections import defaultdict

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SWAPPED = re.compile(r"^(\s*-\s+\S+\s+)((?:INV|BUF|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|FA|MAJ)\w*)_ASAP7_75t_R(\s)")


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def statements(lines, name):
    """Start and end line of every statement of a section."""
    start, end = section(lines, name)
    heads = [index for index in range(start + 1, end) if lines[index].lstrip().startswith("- ")]
    return list(zip(heads, heads[1:] + [end]))


def connections(lines, first, last):
    text = " ".join(lines[first:last])
    head = text.split(" + ", 1)[0]
    return text.split()[1], CONNECTION.findall(head)


def slvt(path):
    lines = read(path)
    start, end = section(lines, "COMPONENTS")
    swapped = 0
    for index in range(start + 1, end):
        line, count = SWAPPED.subn(r"\1\2_ASAP7_75t_SL\3", lines[index])
        if count:
            lines[index] = line
            swapped += 1
    if swapped == 0:
        sys.exit("def fault: no RVT logic cell found")
    write(path, lines)
    print("def fault: %d RVT logic cells swapped to SLVT" % swapped)


def slvt_count(path, count):
    lines = read(path)
    start, end = section(lines, "COMPONENTS")
    count = int(count)
    swapped = 0
    for index in range(start + 1, end):
        if swapped == count:
            break
        line, found = SWAPPED.subn(r"\1\2_ASAP7_75t_SL\3", lines[index])
        if found:
            lines[index] = line
            swapped += 1
    if swapped < count:
        sys.exit("def fault: %d RVT logic cells found, %d asked for" % (swapped, count))
    write(path, lines)
    print("def fault: the first %d RVT logic cells swapped to SLVT" % swapped)


def drop_memory(path, instance):
    lines = read(path)
    start, end = section(lines, "COMPONENTS")
    found = [index for index in range(start + 1, end) if lines[index].split()[1:2] == [instance]]
    if len(found) != 1:
        sys.exit("def fault: %d components named %s" % (len(found), instance))
    count = int(lines[start].split()[1])
    lines[start] = "COMPONENTS %d ;" % (count - 1)
    del lines[found[0]]

    pin = re.compile(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(instance))
    removed = 0
    for name in ("SPECIALNETS", "NETS"):
        net_start, net_end = section(lines, name)
        for index in range(net_start + 1, net_end):
            if instance in lines[index]:
                lines[index], count = pin.subn("", lines[index])
                removed += count
    write(path, lines)
    print("def fault: %s removed with %d pin connections" % (instance, removed))


def move_pin(path, pin):
    lines = read(path)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "\n".join(lines[:40]))
    width, height = int(die.group(3)), int(die.group(4))
    for head, tail in statements(lines, "PINS"):
        if lines[head].split()[1] != pin:
            continue
        for index in range(head, tail):
            layer = re.search(r"\+ LAYER (\S+) \( -?\d+ (-?\d+) \)", lines[index])
            if layer:
                half = abs(int(layer.group(2)))
            placed = re.search(r"\+ (PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", lines[index])
            if placed:
                lines[index] = lines[index].replace(
                    placed.group(0), "+ %s ( %d %d ) N" % (placed.group(1), width // 2, height - half))
                write(path, lines)
                print("def fault: %s moved from (%s, %s) to the north edge"
                      % (pin, placed.group(2), placed.group(3)))
                return
    sys.exit("def fault: no placed pin %s" % pin)


def lift_wire(path):
    lines = read(path)
    start, end = section(lines, "NETS")
    segment = re.compile(r"^(\s*NEW )M7( \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)\s*;?\s*)$")
    for index in range(start + 1, end):
        if segment.match(lines[index]):
            lines[index] = segment.sub(r"\1M8\2", lines[index])
            write(path, lines)
            print("def fault: line %d lifted to M8: %s" % (index + 1, lines[index].strip()))
            return
    sys.exit("def fault: no M7 segment found")


def cut_chain(path):
    lines = read(path)
    start, end = section(lines, "COMPONENTS")
    masters = {}
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) > 2 and fields[0] == "-":
            masters[fields[1]] = fields[2]

    spans = {}
    loads = defaultdict(list)
    output = {}
    for head, tail in statements(lines, "NETS"):
        net, pins = connections(lines, head, tail)
        spans[net] = (head, tail)
        for instance, pin in pins:
            if pin in ("Y", "QN"):
                output[instance] = net
            else:
                loads[net].append((instance, pin))
    driver = {net: instance for instance, net in output.items()}
    input_net = {}
    for net, pins in loads.items():
        for instance, pin in pins:
            if pin == "A":
                input_net[instance] = net

    def reaches_scan_input(net, depth=0):
        for instance, pin in loads[net]:
            master = masters.get(instance, "")
            if pin == "SI" and master.startswith("SDF"):
                return instance
            if pin == "A" and master.startswith(("BUF", "INV")) and depth < 8 and instance in output:
                found = reaches_scan_input(output[instance], depth + 1)
                if found:
                    return found
        return None

    # Two hold buffers in a row, the first driving the second alone
    for instance in sorted(masters):
        if not (instance.startswith("hold") and masters[instance].startswith("BUF")):
            continue
        net = input_net.get(instance)
        first = driver.get(net)
        if first is None or not first.startswith("hold") or loads[net] != [(instance, "A")]:
            continue
        flop = reaches_scan_input(output.get(instance, ""))
        if flop is None:
            continue
        head, tail = spans[net]
        pin = re.compile(r"\(\s*%s\s+A\s*\)\s*" % re.escape(instance))
        for index in range(head, tail):
            lines[index], count = pin.subn("", lines[index])
            if count:
                write(path, lines)
                print("def fault: %s cut from %s (net %s), ahead of %s" % (instance, first, net, flop))
                return
    sys.exit("def fault: no pair of hold buffers on a scan link")


def add_cells(path, master, count):
    lines = read(path)
    start, end = section(lines, "COMPONENTS")
    count = int(count)
    names = {lines[index].split()[1] for index in range(start + 1, end) if lines[index].split()[:1] == ["-"]}
    added = ["    - fault_cell_%d %s ;" % (number, master) for number in range(count)]
    if any(line.split()[1] in names for line in added):
        sys.exit("def fault: a component named fault_cell_* exists already")
    declared = int(lines[start].split()[1])
    lines[start] = "COMPONENTS %d ;" % (declared + count)
    lines[end:end] = added
    write(path, lines)
    print("def fault: %d unplaced %s cells added, %d components now" % (count, master, declared + count))


USAGE = """usage:
  slvt DEF                every RVT logic cell to its SLVT twin
  slvt-count DEF N        the first N RVT logic cells to their SLVT twins
  drop-memory DEF INST    memory INST and its pin connections removed
  move-pin DEF PIN        PIN moved to the middle of the north edge
  lift-wire DEF           one signal wire segment moved from M7 to M8
  cut-chain DEF           scan link opened between two hold buffers
  add-cells DEF MASTER N  N unplaced cells of MASTER added
"""


if __name__ == "__main__":
    commands = {"slvt": slvt, "slvt-count": slvt_count, "drop-memory": drop_memory, "move-pin": move_pin,
                "lift-wire": lift_wire, "cut-chain": cut_chain,
                "add-cells": add_cells}
    if len(sys.argv) < 3 or sys.argv[1] not in commands:
        sys.exit(USAGE)
    commands[sys.argv[1]](*sys.argv[2:])
