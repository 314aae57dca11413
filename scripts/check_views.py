#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views read back against the layout
# ============================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
SECTIONS = ("abstract", "gds", "netlist", "liberty", "constraints", "timing", "clocks")

# Port groups and budgets (ps) of the interface specification
PORT_GROUPS = (
    ("west_in",  "West inputs",  "input",  ("px_*", "tok_*"), "clk_core", 320.0),
    ("west_out", "West outputs", "output", ("px_*", "tok_*"), "clk_core", 320.0),
    ("east_out", "East outputs", "output", ("res_*",),        "clk_core", 360.0),
    ("apb_in",   "APB inputs",   "input",  ("apb_*",),        "pclk",     2000.0),
    ("apb_out",  "APB outputs",  "output", ("apb_*", "irq"),  "pclk",     2000.0),
)

# Limits, with their reasons in the integration notes
PIN_SHAPE_UM     = 0.001
GDS_OVERHANG_UM  = 0.05
FLAT_SLACK_PS    = 5.0
ARC_PS           = 15.0
CLOCK_FLAT_PS    = 5.0

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition",
    "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_logic_zero", "set_logic_one",
}


class CheckError(Exception):
    pass


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.tables = []
        self.failures = []

    def table(self, title, intro, columns):
        table = {"title": title, "intro": intro, "columns": columns, "rows": []}
        self.tables.append(table)
        return table

    def row(self, table, cells, passed):
        result = "pass" if passed else "FAIL"
        table["rows"].append([str(cell) for cell in cells] + [result])
        if not passed:
            self.failures.append(f"{table['title']}: {cells[0]}")

    def error(self, section, message):
        table = self.table(f"Section {section}", "The section could not run.",
                           ["Compared", "Message"])
        self.row(table, [section, message], False)

    def render(self):
        lines = []
        for table in self.tables:
            columns = table["columns"] + ["Result"]
            rows = table["rows"] or [["(no rows)"] + [""] * (len(columns) - 1)]
            widths = [max(len(columns[i]), *(len(row[i]) for row in rows)) for i in range(len(columns))]
            rule = "   " + "  ".join("=" * width for width in widths)
            lines += [table["intro"], "", f".. table:: {table['title']}", "", rule,
                      ("   " + "  ".join(name.ljust(width) for name, width in zip(columns, widths))).rstrip(), rule]
            for row in rows:
                lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
            lines += [rule, ""]
        return "\n".join(lines)


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# ============================================================================
# Readers
# ============================================================================

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_lef(path, macro_name=None):
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
            continue
        if pin is not None:
            if keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1].lower()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if keyword == "RECT" and words[1] == "MASK":
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
            continue
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            continue
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": "input", "use": "signal", "shapes": []}
            layer = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macros[macro["name"]] = macro
            macro = None
    if macro_name is None:
        return macros
    if macro_name not in macros:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    found = macros[macro_name]
    if found["size"] is None or not found["pins"]:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE or no pins")
    return found


def def_statements(lines, start):
    statement = []
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("END "):
            return
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_def(path):
    lines = read_text(path).splitlines()
    design = {"name": None, "units": None, "die": None, "pins": {}, "components": []}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[0] in ("PINS", "COMPONENTS") and len(words) == 3:
            sections[words[0]] = index + 1
    if None in (design["name"], design["units"], design["die"]) or len(sections) < 2:
        raise CheckError(f"{path}: no DESIGN, UNITS, DIEAREA, PINS or COMPONENTS")
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])

    for words in def_statements(lines, sections["PINS"]):
        if words[0] != "-":
            continue
        pin = {"name": words[1].replace("\\", ""), "direction": "input", "use": "signal", "shapes": []}
        ports, port = [], None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2].lower()
                elif key == "USE":
                    pin["use"] = words[index + 2].lower()
                elif key == "PORT" or (key == "LAYER" and port is None):
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                if key == "LAYER":
                    layer = words[index + 2]
                    cursor = index + 3
                    while words[cursor] != "(":
                        cursor += 1
                    coords = [float(words[cursor + 1]), float(words[cursor + 2]),
                              float(words[cursor + 5]), float(words[cursor + 6])]
                    port["shapes"].append((layer, coords))
                elif key in ("PLACED", "FIXED", "COVER"):
                    port["place"] = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
            index += 1
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"{path}: pin {pin['name']} has a port that is not placed")
            x0, y0, orient = port["place"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                ax, ay = transform(orient, x1, y1)
                bx, by = transform(orient, x2, y2)
                pin["shapes"].append((layer, (x0 + min(ax, bx)) / scale, (y0 + min(ay, by)) / scale,
                                      (x0 + max(ax, bx)) / scale, (y0 + max(ay, by)) / scale))
        if not pin["shapes"]:
            raise CheckError(f"{path}: pin {pin['name']} has no shapes")
        design["pins"][pin["name"]] = pin

    for words in def_statements(lines, sections["COMPONENTS"]):
        if words[0] == "-":
            design["components"].append((words[1].replace("\\", ""), words[2]))
    if not design["pins"] or not design["components"]:
        raise CheckError(f"{path}: no pins or no components")
    return design


def read_netlist(path, top):
    text = read_text(path)
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise CheckError(f"{path}: no module {top}")
    header, body = match.group(1), match.group(2)
    order = [name.strip() for name in header.split(",")]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(order) != declared:
        raise CheckError(f"{path}: the header and the port declarations of {top} differ")
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in keywords:
            instances.append((name.lstrip("\\"), master))
    return {"ports": ports, "instances": instances}


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if match is None:
            raise CheckError(f"Liberty: cannot read near character {position}")
        token = match.group(0)
        position = match.end()
        if not token.isspace() and not token.startswith("/*"):
            tokens.append(token)
    return tokens


def liberty_group(tokens, index):
    # A group's body up to its closing brace: attributes and subgroups
    group = {"attributes": {}, "groups": []}
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            group["attributes"][name] = " ".join(value).strip('"')
            index += 1
        elif tokens[index + 1] == "(":
            arguments = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1)
                child["kind"], child["arguments"] = name, arguments
                group["groups"].append(child)
                index += 1
            else:
                group["attributes"].setdefault(name, arguments)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise CheckError(f"Liberty: unexpected '{name}' after {' '.join(tokens[max(0, index - 5):index])}")
    return group, index


def read_liberty(path):
    tokens = liberty_tokens(read_text(path))
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise CheckError(f"{path}: not a Liberty library")
    name = tokens[2].strip('"')
    library, index = liberty_group(tokens, 5)
    if index >= len(tokens):
        raise CheckError(f"{path}: library group is not closed")
    library["name"] = name
    return library


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_cell(library, name, path):
    cells = [cell for cell in subgroups(library, "cell") if cell["arguments"] == [name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {name}")
    cell = cells[0]
    pins = {}
    for pin in subgroups(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in subgroups(cell, "bus"):
        for pin in subgroups(bus, "pin"):
            if "direction" not in pin["attributes"] and "direction" in bus["attributes"]:
                pin["attributes"]["direction"] = bus["attributes"]["direction"]
            pins[pin["arguments"][0]] = pin
    supplies = [pin["arguments"][0] for pin in subgroups(cell, "pg_pin")]
    return cell, pins, supplies


def liberty_table(library, table, path):
    values = [float(value) for row in table["attributes"].get("values", []) for value in row.split(",")]
    templates = {group["arguments"][0]: group for group in subgroups(library, "lu_table_template")}
    template = templates.get(table["arguments"][0] if table["arguments"] else "")
    index = table["attributes"].get("index_1") or (template and template["attributes"].get("index_1"))
    if not values or not index:
        raise CheckError(f"{path}: a table without values or index")
    index = [float(value) for value in index[0].split(",")]
    if len(index) != len(values):
        raise CheckError(f"{path}: a one-dimensional table of {len(values)} values on {len(index)} points")
    return index, values


def interpolate(index, values, point):
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= point)
    fraction = (point - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# ============================================================================
# Sign-off reports
# ============================================================================

def reference_arrivals(report_path, reference):
    # The arrival of the reference register printed just above an input's
    # external delay, in paths from an input port clocked by that clock
    found = {}
    text = read_text(report_path)
    for path in text.split("Startpoint: ")[1:]:
        clock = re.match(r"\S+ \(input port clocked by (\S+)\)", path)
        if clock is None or clock.group(1) not in reference:
            continue
        lines = path.splitlines()
        for index, line in enumerate(lines):
            if "input external delay" in line and index > 0:
                match = re.search(r"(-?\d+\.\d+)\s+[\^v]\s+(\S+)", lines[index - 1])
                if match and match.group(2) == reference[clock.group(1)][0]:
                    found.setdefault(clock.group(1), float(match.group(1)) * 1000.0)
                break
    return found


def read_signoff(folder, corner):
    base = Path(folder) / "timing" / "func" / corner
    result = {"slacks": [], "reference": {}, "worst": {}}
    for line in read_text(base / "sta.tsv").splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7:
            result["slacks"].append((fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
        elif fields[0] == "reference" and len(fields) == 4:
            result["reference"][fields[1]] = (fields[2], float(fields[3]) * 1000.0)
        elif fields[0] == "worst" and len(fields) == 3:
            result["worst"][fields[1]] = float(fields[2]) * 1000.0
    if not result["slacks"] or set(result["worst"]) != {"max", "min"}:
        raise CheckError(f"{base / 'sta.tsv'}: no slack or worst rows")
    late = reference_arrivals(base / "setup.rpt", result["reference"])
    early = reference_arrivals(base / "hold.rpt", result["reference"])
    result["arrival"] = {}
    for clock, (pin, middle) in result["reference"].items():
        if clock in late and clock in early:
            if abs(late[clock] + early[clock] - 2 * middle) > 0.5:
                raise CheckError(f"{corner}: arrivals of {pin} in setup.rpt and hold.rpt do not meet at {middle:.2f} ps")
            pair = (early[clock], late[clock], "both reports")
        elif clock in late:
            pair = (2 * middle - late[clock], late[clock], "setup.rpt")
        elif clock in early:
            pair = (early[clock], 2 * middle - early[clock], "hold.rpt")
        else:
            raise CheckError(f"{corner}: no input path of {clock} in setup.rpt or hold.rpt gives the arrival of {pin}")
        result["arrival"][clock] = pair
    return result


def read_figures(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path))
        return report["figures"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{path}: cannot read figures ({error})")


# ============================================================================
# Tool runs
# ============================================================================

def run_tool(command, log, environment):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    text = read_text(log)
    if status != 0:
        raise CheckError(f"{command[0]} exited {status} ({log})")
    return text


def sdc_messages(log_text, log):
    if "check_views: sdc begin" not in log_text or "check_views: sdc end" not in log_text:
        raise CheckError(f"{log}: the SDC was not read")
    block = log_text.split("check_views: sdc begin", 1)[1].split("check_views: sdc end", 1)[0]
    return [line for line in block.splitlines() if re.search(r"warning|error", line, re.I)]


def read_tsv(path):
    return [line.split("\t") for line in read_text(path).splitlines() if line]


# ============================================================================
# Sections
# ============================================================================

def pin_sides(shapes, die):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= die[0] + 1e-6:
            sides.add("W")
        if x2 >= die[2] - 1e-6:
            sides.add("E")
        if y1 <= die[1] + 1e-6:
            sides.add("S")
        if y2 >= die[3] - 1e-6:
            sides.add("N")
    return "".join(side for side in "WESN" if side in sides) or "inside"


def shape_key(shapes):
    return sorted((layer, round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3))
                  for layer, x1, y1, x2, y2 in shapes)


def check_abstract(report, context):
    lef = read_lef(context["views"] / "hobby_ilp.lef", "hobby_ilp")
    design = context["def"]
    die = design["die"]
    table = report.table("Abstract against the layout",
                         "The LEF abstract is compared with the final DEF of the same layout.",
                         ["Compared", "LEF", "DEF", "Limit"])
    report.row(table, ["Macro name", lef["name"], design["name"], "equal"], lef["name"] == design["name"])
    outline = (die[2] - die[0], die[3] - die[1])
    report.row(table, ["Outline (um)", f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f}",
                       f"{outline[0]:.3f} x {outline[1]:.3f}", "equal"],
               all(abs(a - b) < 1e-6 for a, b in zip(lef["size"], outline)) and die[:2] == (0.0, 0.0))

    lef_pins, def_pins = lef["pins"], design["pins"]
    report.row(table, ["Pins", len(lef_pins), len(def_pins), "equal"], len(lef_pins) == len(def_pins))
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.row(table, ["Pins missing or extra", f"{len(extra)} extra", f"{len(missing)} missing", "none"],
               not missing and not extra)
    common = sorted(set(lef_pins) & set(def_pins))
    directions = [name for name in common if lef_pins[name]["direction"] != def_pins[name]["direction"]
                  or lef_pins[name]["use"] != def_pins[name]["use"]]
    report.row(table, ["Pins of another direction or use", len(directions), "", "none"], not directions)

    lef_layers = {name: sorted({shape[0] for shape in lef_pins[name]["shapes"]}) for name in common}
    def_layers = {name: sorted({shape[0] for shape in def_pins[name]["shapes"]}) for name in common}
    layers = [name for name in common if lef_layers[name] != def_layers[name]]
    report.row(table, ["Pins on another layer", len(layers), "", "none"], not layers)

    lef_sides = {name: pin_sides(lef_pins[name]["shapes"], (0.0, 0.0) + lef["size"]) for name in common}
    def_sides = {name: pin_sides(def_pins[name]["shapes"], die) for name in common}
    sides = [name for name in common if lef_sides[name] != def_sides[name]]
    report.row(table, ["Pins on another side", len(sides), "", "none"], not sides)

    offsets = []
    for name in common:
        lef_shapes, def_shapes = shape_key(lef_pins[name]["shapes"]), shape_key(def_pins[name]["shapes"])
        if len(lef_shapes) != len(def_shapes) or any(a[0] != b[0] for a, b in zip(lef_shapes, def_shapes)):
            offsets.append(math.inf)
        else:
            offsets.append(max(abs(p - q) for a, b in zip(lef_shapes, def_shapes) for p, q in zip(a[1:], b[1:])))
    worst = max(offsets) if offsets else math.inf
    report.row(table, ["Largest pin shape offset (um)", "inf" if worst == math.inf else f"{worst:.3f}", "",
                       f"{PIN_SHAPE_UM:.3f}"], worst <= PIN_SHAPE_UM)
    for name in (directions + layers + sides)[:5]:
        print(f"check-views: pin {name}: LEF {lef_pins[name]['direction']} {lef_layers[name]} {lef_sides[name]}, "
              f"DEF {def_pins[name]['direction']} {def_layers[name]} {def_sides[name]}")

    # Pins by side, for the integration notes
    summary = {}
    for name in sorted(def_pins):
        key = (def_sides[name] if name in def_sides else "?",
               ", ".join(def_layers.get(name, [])))
        summary.setdefault(key, {}).setdefault(re.sub(r"\[\d+\]$", "", name), 0)
        summary[key][re.sub(r"\[\d+\]$", "", name)] += 1
    table = report.table("Pins by side",
                         "Every pin of the abstract is on the side and layers given here, as in the DEF.",
                         ["Side", "Layers", "Pins", "Ports"])
    for (side, layer_names), ports in sorted(summary.items()):
        names = ", ".join(name for name in sorted(ports))
        report.row(table, [side, layer_names, sum(ports.values()), names],
                   all(lef_sides.get(name) == def_sides.get(name) for name in def_pins
                       if def_sides.get(name) == side))


def check_gds(report, context):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout module is missing from this Python")
    path = context["gds"]
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    design = context["def"]
    table = report.table("Layout stream against the layout",
                         "The GDS is compared with the final DEF it was streamed from.",
                         ["Compared", "GDS", "DEF", "Limit"])
    report.row(table, ["Top cell", ", ".join(tops), design["name"], "one, equal"], tops == [design["name"]])
    if tops != [design["name"]]:
        return
    top = layout.cell(tops[0])

    lyt = read_text(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt")
    label_layers = {(int(layer), int(datatype)): name
                    for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", lyt)}
    if not label_layers:
        raise CheckError("asap7.lyt: no label layers in its layer map")

    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = label_layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            point = shape.text_dpos if hasattr(shape, "text_dpos") else shape.dtext.position()
            labels.setdefault(shape.text_string, []).append((metal, point.x, point.y))
    pins = design["pins"]
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    report.row(table, ["Pin labels", len(labels), len(pins), "equal"], len(labels) == len(pins))
    report.row(table, ["Pins without a label, labels without a pin", len(extra), len(missing), "none"],
               not missing and not extra)
    misplaced = [name for name in set(labels) & set(pins) for metal, x, y in labels[name]
                 if not any(layer == metal and x1 - 1e-6 <= x <= x2 + 1e-6 and y1 - 1e-6 <= y <= y2 + 1e-6
                            for layer, x1, y1, x2, y2 in pins[name]["shapes"])]
    report.row(table, ["Labels off their pin shape", len(misplaced), "", "none"], not misplaced)

    die = design["die"]
    margin = 1.0
    strips = [kdb.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[1]),
              kdb.DBox(die[0] - margin, die[3], die[2] + margin, die[3] + margin),
              kdb.DBox(die[0] - margin, die[1], die[0], die[3]),
              kdb.DBox(die[2], die[1], die[2] + margin, die[3])]
    overhang = 0.0
    for index in layout.layer_indexes():
        for strip in strips:
            shapes = top.begin_shapes_rec_touching(index, strip)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_text():
                    box = shape.dbbox().transformed(shapes.dtrans())
                    overhang = max(overhang, die[0] - box.left, die[1] - box.bottom,
                                   box.right - die[2], box.top - die[3])
                shapes.next()
    report.row(table, ["Drawn shapes past the outline (um)", f"{overhang:.3f}", "0", f"{GDS_OVERHANG_UM:.3f}"],
               overhang <= GDS_OVERHANG_UM)


def check_netlist(report, context):
    netlist = read_netlist(context["views"] / "hobby_ilp.v", "hobby_ilp")
    design = context["def"]
    physical = context["physical_only"]
    table = report.table("Netlist against the layout",
                         "The netlist is compared with the final DEF, less its physical-only cells "
                         "(fill and tap cells, which have no signal pins).",
                         ["Compared", "Netlist", "DEF", "Limit"])
    signal_pins = {name: pin["direction"] for name, pin in design["pins"].items()
                   if pin["use"] not in ("power", "ground")}
    ports = netlist["ports"]
    report.row(table, ["Ports", len(ports), len(signal_pins), "equal"], len(ports) == len(signal_pins))
    wrong = sorted(name for name in set(ports) | set(signal_pins) if ports.get(name) != signal_pins.get(name))
    report.row(table, ["Ports missing, extra or of another direction", len(wrong), "", "none"], not wrong)
    for name in wrong[:5]:
        print(f"check-views: port {name}: netlist {ports.get(name)}, DEF {signal_pins.get(name)}")

    placed = [(name, master) for name, master in design["components"] if master not in physical]
    removed = len(design["components"]) - len(placed)
    report.row(table, [f"Instances (DEF less {removed:,} physical-only)", f"{len(netlist['instances']):,}",
                       f"{len(placed):,}", "equal"], len(netlist["instances"]) == len(placed))
    difference = set(netlist["instances"]) ^ set(placed)
    report.row(table, ["Instances of another name or master", len(difference), "", "none"], not difference)
    for name, master in sorted(difference)[:5]:
        print(f"check-views: instance {name} ({master}) in one file only")


def check_liberty(report, context):
    design = context["def"]
    table = report.table("Timing views against the layout",
                         "Each corner's Liberty view is read whole, and its cell is compared with the DEF.",
                         ["Compared", "Liberty", "DEF", "Limit"])
    signal = {name: pin["direction"] for name, pin in design["pins"].items() if pin["use"] not in ("power", "ground")}
    supply = sorted(name for name, pin in design["pins"].items() if pin["use"] in ("power", "ground"))
    for corner in CORNERS:
        path = context["views"] / f"hobby_ilp_{corner}.lib"
        library = read_liberty(path)
        units = (library["attributes"].get("time_unit"), library["attributes"].get("capacitive_load_unit"))
        report.row(table, [f"{corner}: library and units", f"{library['name']}, {units[0]}, "
                           f"{' '.join(units[1]) if units[1] else None}", f"hobby_ilp_{corner}, 1ps, 1 fF",
                           "equal"],
                   library["name"] == f"hobby_ilp_{corner}" and units[0] == "1ps" and units[1] == ["1", "fF"])
        cell, pins, supplies = liberty_cell(library, "hobby_ilp", path)
        context["liberty"][corner] = (library, cell, pins)
        directions = {name: pin["attributes"].get("direction") for name, pin in pins.items()}
        wrong = sorted(name for name in set(directions) | set(signal) if directions.get(name) != signal.get(name))
        report.row(table, [f"{corner}: signal pins (missing, extra or of another direction)",
                           f"{len(pins)} ({len(wrong)})", len(signal), "equal"], not wrong)
        report.row(table, [f"{corner}: supply pins", ", ".join(sorted(supplies)), ", ".join(supply), "equal"],
                   sorted(supplies) == supply)


def read_views_sdc(context):
    path = context["views"] / "hobby_ilp.sdc"
    commands = []
    for line in read_text(path).replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    if not any(command.startswith("create_clock") for command in commands):
        raise CheckError(f"{path}: no create_clock")
    return commands


def port_delays(commands):
    delays = {}
    for command in commands:
        words = command.split()
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        value = float(words[1])
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command)
        kind = "max" if " -max" in command else "min" if " -min" in command else "both"
        reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", command)
        for port in re.findall(r"\[get_ports \{([^}]+)\}\]", command):
            for side in (("max", "min") if kind == "both" else (kind,)):
                delays[(port, side)] = (value, clock.group(1) if clock else None,
                                        reference.group(1) if reference else None, words[0])
    return delays


def group_ports(context, direction, patterns):
    return sorted(name for name, pin in context["def"]["pins"].items()
                  if pin["direction"] == direction and any(fnmatch.fnmatchcase(name, p) for p in patterns))


def check_constraints(report, context):
    commands = read_views_sdc(context)
    table = report.table("Constraints",
                         "The SDC of the views is read back with the netlist and SPEF at each corner, and its "
                         "port budgets are compared with the interface specification.",
                         ["Compared", "Views", "Reference", "Limit"])
    foreign = sorted({command.split()[0] for command in commands} - SDC_COMMANDS)
    sourced = [command for command in commands if re.search(r"\bsource\b|/opt/|constraints/|at_mean_arrival|"
                                                            r"mean_clock_arrival", command)]
    report.row(table, ["Commands other than SDC, files or helper procs named",
                       ", ".join(foreign + sourced[:1]) or "none", "", "none"], not foreign and not sourced)

    delays = port_delays(commands)
    for key, title, direction, patterns, clock, budget in PORT_GROUPS:
        ports = group_ports(context, direction, patterns)
        found = {(delays.get((port, "max"), (None,))[0], delays.get((port, "min"), (None,))[0],
                  delays.get((port, "max"), (None, None))[1]) for port in ports}
        expected = {(budget, 0.0, clock)}
        shown = ", ".join(f"{high} / {low} on {name}" for high, low, name in sorted(found, key=str))
        report.row(table, [f"{title} ({len(ports)} ports), max / min (ps)", shown,
                           f"{budget:g} / 0 on {clock}", "equal"], bool(ports) and found == expected)

    for corner in CORNERS:
        flat = context["flat"][corner]
        report.row(table, [f"{corner}: messages while reading the SDC", len(flat["messages"]), "", "none"],
                   not flat["messages"])
        for line in flat["messages"][:3]:
            print(f"check-views: {corner} SDC: {line}")
        report.row(table, [f"{corner}: loaded drivers without parasitics",
                           f"{flat['unannotated']} ({flat['floating']} drive nothing)", "", "none"],
                   flat["unannotated"] == 0)
        signoff = context["signoff"][corner]["worst"]
        for side, name in (("max", "setup"), ("min", "hold")):
            views, reference = flat["worst"][side], signoff[side]
            report.row(table, [f"{corner}: worst {name} slack, netlist and SPEF against sign-off (ps)",
                               number(views), number(reference), f"+/- {FLAT_SLACK_PS:g}"],
                       abs(views - reference) <= FLAT_SLACK_PS)


def parent_netlist(context, path):
    ports = context["netlist_ports"]
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module hobby_ilp_parent ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  hobby_ilp u_block ({', '.join(f'.{base}({base})' for base in sorted(buses))});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def parent_sdc(commands, arrival, path):
    # The budgets count from the reference register inside the block, which
    # the parent cannot see. Its sign-off arrival (late for max, early for
    # min) is added to each budget instead. The block's own derates stay, as
    # a parent must apply them: the Liberty's setup and hold arcs hold them
    # already, but its clock-to-output arcs are nominal delays.
    lines = []
    for command in commands:
        words = command.split()
        if words[0] == "current_design" or (words[0] == "set_timing_derate" and "get_lib_cells" in command):
            continue
        if words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in command:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            early, late, _ = arrival[clock]
            side = "max" if " -max" in command else "min"
            offset = late if side == "max" else early
            value = float(words[1]) + offset if words[0] == "set_input_delay" else float(words[1]) - offset
            command = re.sub(r"-reference_pin \[get_pins \{\S+\}\] ", "", command)
            command = f"{words[0]} {value:.4f} " + command.split(None, 2)[2]
        lines.append(command)
    Path(path).write_text("\n".join(lines) + "\n")


def path_figures(check, direction):
    # Arc of the block on the worst path: setup or hold time of an input,
    # clock-to-output of an output
    if direction == "input":
        arc = check["margin"] * 1e12
        port = check["startpoint"]
    else:
        clock_path = check.get("source_clock_path") or []
        data_path = check.get("source_path") or []
        if not clock_path or not data_path:
            raise CheckError("a parent path without its clock or data points")
        arc = (data_path[0]["arrival"] - clock_path[-1]["arrival"]) * 1e12
        port = check["endpoint"]
    return port, arc, check["slack"] * 1e12


def run_parent(context, corner):
    work = context["work"]
    commands = read_views_sdc(context)
    parent_sdc(commands, context["signoff"][corner]["arrival"], work / f"parent_{corner}.sdc")
    requests = []
    for key, title, direction, patterns, clock, budget in PORT_GROUPS:
        ports = group_ports(context, direction, patterns)
        if not ports:
            raise CheckError(f"no ports in the group {title}")
        kind, names = ("pins", [f"u_block/{port}" for port in ports]) if direction == "input" else ("ports", ports)
        for side in ("max", "min"):
            requests.append("\t".join([f"{key}_{side}", side, kind] + names))
    (work / "requests.tsv").write_text("\n".join(requests) + "\n")
    log = work / f"parent_{corner}.log"
    text = run_tool(["sta", "-no_init", "-no_splash", "-exit", str(REPO / "scripts/check_views_parent.tcl")],
                    log, {"VIEWS_DIR": str(context["views"]), "WORK_DIR": str(work), "CORNER": corner})
    if f"check_views: parent {corner} done" not in text:
        raise CheckError(f"{log}: the parent run did not finish")
    result = {"messages": sdc_messages(text, log), "paths": {}, "clocks": {}}
    for key, title, direction, patterns, clock, budget in PORT_GROUPS:
        for side in ("max", "min"):
            path = work / f"parent_{corner}_{key}_{side}.json"
            try:
                checks = json.loads(read_text(path))["checks"]
            except (ValueError, KeyError):
                raise CheckError(f"{path}: not a path report")
            if not checks:
                raise CheckError(f"{path}: no {side} path through {title}")
            result["paths"][(key, side)] = path_figures(checks[0], direction)
    for fields in read_tsv(work / f"parent_clocks_{corner}.tsv"):
        result["clocks"][fields[0]] = tuple(float(value) for value in fields[1:5])
    if set(result["clocks"]) != {"clk_core", "pclk"}:
        raise CheckError(f"{corner}: no clock arrival at the block's clock pins")
    return result


def flat_worst(signoff, kind, ports, direction):
    # Sign-off lists each endpoint's worst path, so a port's own worst is
    # found where that path starts (inputs) or ends (outputs) at the port
    wanted = set(ports)
    rows = [(slack, start if direction == "input" else end) for row_kind, slack, end, start in signoff["slacks"]
            if row_kind == kind and (start if direction == "input" else end) in wanted]
    if not rows:
        raise CheckError(f"sign-off lists no {kind} path of {sorted(wanted)[0]} and its group")
    return min(rows)


def check_timing(report, context):
    table = report.table(
        "Port timing against sign-off",
        "The Liberty view of each corner is timed in a parent that drives and loads the ports and derates cell "
        "delays as the block's constraints do. Its worst slack in each port group is compared with the flat sign-off run at the same "
        "corner in func mode. The flat arc is the Liberty arc moved by the difference in slack.",
        ["Group", "Check", "Corner", "Port (views, sign-off)", "Liberty arc (ps)", "Flat arc (ps)",
         "Views slack (ps)", "Sign-off slack (ps)", "Limit (ps)"])
    for key, title, direction, patterns, clock, budget in PORT_GROUPS:
        ports = group_ports(context, direction, patterns)
        for side in ("max", "min"):
            for corner in CORNERS:
                parent = context["parent"][corner]
                port, arc, slack = parent["paths"][(key, side)]
                if direction == "input":
                    kind, name = ("setup", "setup") if side == "max" else ("hold", "hold")
                else:
                    kind, name = ("output setup", "clock to output, late") if side == "max" else \
                                 ("output hold", "clock to output, early")
                flat_slack, flat_port = flat_worst(context["signoff"][corner], kind, ports, direction)
                moved = slack - flat_slack
                flat_arc = arc - moved if (direction == "output" and side == "min") else arc + moved
                ports_shown = port.replace("u_block/", "") if port.replace("u_block/", "") == flat_port \
                    else f"{port.replace('u_block/', '')}, {flat_port}"
                report.row(table, [title, name, corner, ports_shown, number(arc), number(flat_arc),
                                   number(slack), number(flat_slack), f"+/- {ARC_PS:g}"],
                           abs(moved) <= ARC_PS)
    for corner in CORNERS:
        messages = context["parent"][corner]["messages"]
        if messages:
            report.row(table, ["Parent SDC", "messages", corner, messages[0][:60], "", "", "", "", "none"], False)


def check_clocks(report, context):
    figures = context["figures"]
    table = report.table(
        "Clock insertion delay",
        "Insertion delay runs from the clock pin to the registers, midway between early and late arrival. "
        "Liberty gives the earliest and latest clock pin, memories included, and sign-off's mean over the "
        "registers must lie between them. The memories are clocked ahead of the registers on purpose, so the "
        "middle of that range is shown but not judged. The netlist and SPEF give the mean over the registers, "
        "as sign-off's clock arrival figures do. Both include the port's driving cell.",
        ["Clock", "Corner", "Liberty min - max (ps)", "Liberty mid (ps)", "Netlist and SPEF (ps)",
         "Sign-off (ps)", "Limit (ps)"])
    for clock in ("clk_core", "pclk"):
        for corner in CORNERS:
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            if name not in figures:
                raise CheckError(f"report.json has no figure {name}")
            signoff = figures[name]["value"] * 1000.0 if isinstance(figures[name], dict) else figures[name] * 1000.0
            library, cell, pins = context["liberty"][corner]
            path = context["views"] / f"hobby_ilp_{corner}.lib"
            if clock not in pins:
                raise CheckError(f"{path}: no pin {clock}")
            tables = {}
            for timing in subgroups(pins[clock], "timing"):
                kind = timing["attributes"].get("timing_type")
                rises = subgroups(timing, "cell_rise")
                if kind in ("min_clock_tree_path", "max_clock_tree_path") and rises:
                    tables[kind] = liberty_table(library, rises[0], path)
            if set(tables) != {"min_clock_tree_path", "max_clock_tree_path"}:
                raise CheckError(f"{path}: {clock} has no min and max clock tree path")
            early, late, slew_early, slew_late = context["parent"][corner]["clocks"][clock]
            low = early + interpolate(*tables["min_clock_tree_path"], slew_early)
            high = late + interpolate(*tables["max_clock_tree_path"], slew_late)
            middle = (low + high) / 2
            flat = context["flat"][corner]["arrival"][clock]
            passed = low <= signoff <= high and abs(flat - signoff) <= CLOCK_FLAT_PS
            report.row(table, [clock, corner, f"{low:.1f} - {high:.1f}", number(middle), number(flat),
                               number(signoff), f"within min - max, {CLOCK_FLAT_PS:g} (netlist)"],
                       passed)


# ============================================================================
# Main
# ============================================================================

def physical_only_masters(paths):
    masters = set()
    for path in paths:
        for name, macro in read_lef(path).items():
            if all(pin["use"] in ("power", "ground") for pin in macro["pins"].values()):
                masters.add(name)
    if not masters:
        raise CheckError("the cell LEFs name no cell without signal pins")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the layout")
    parser.add_argument("--views", default=REPO / "build/views", type=Path)
    parser.add_argument("--layout", default=REPO / "build/pnr/6_final.def", type=Path)
    parser.add_argument("--gds", default=REPO / "build/pnr/6_final.gds", type=Path)
    parser.add_argument("--signoff", default=REPO / "build/signoff/hobby_ilp", type=Path)
    parser.add_argument("--cell-lef", nargs="+", default=[], help="cell LEFs, to find physical-only cells")
    parser.add_argument("--report", default=REPO / "build/reports/views_check.txt", type=Path)
    parser.add_argument("--work", default=REPO / "build/reports/views_check", type=Path)
    parser.add_argument("--only", default=",".join(SECTIONS), help="sections: " + ",".join(SECTIONS))
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    sections = [name for name in args.only.split(",") if name]
    unknown = sorted(set(sections) - set(SECTIONS))
    if unknown or not sections:
        print(f"check-views: FAIL unknown sections {', '.join(unknown) or '(none)'}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)

    report = Report()
    context = {"views": args.views.resolve(), "gds": args.gds, "work": args.work.resolve(),
               "signoff": {}, "flat": {}, "parent": {}, "liberty": {}}

    # Inputs shared by the sections
    try:
        context["def"] = read_def(args.layout)
        if {"netlist"} & set(sections):
            if not args.cell_lef:
                raise CheckError("no --cell-lef given, so physical-only cells are unknown")
            context["physical_only"] = physical_only_masters(args.cell_lef)
        if {"constraints", "timing", "clocks"} & set(sections):
            for corner in CORNERS:
                context["signoff"][corner] = read_signoff(args.signoff, corner)
            context["figures"] = read_figures(args.signoff)
            context["netlist_ports"] = read_netlist(args.views / "hobby_ilp.v", "hobby_ilp")["ports"]
        if {"timing", "clocks"} & set(sections) and "liberty" not in sections:
            sections.append("liberty")
    except CheckError as error:
        report.error("inputs", str(error))
        sections = []

    # Tool runs
    try:
        if {"constraints", "clocks"} & set(sections):
            for corner in CORNERS:
                log = context["work"] / f"flat_{corner}.log"
                text = run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads,
                                 str(REPO / "scripts/check_views_flat.tcl")], log,
                                {"VIEWS_DIR": str(context["views"]), "WORK_DIR": str(context["work"]),
                                 "CORNER": corner, "VT_LIST": "RVT LVT SLVT"})
                if f"check_views: flat {corner} done" not in text:
                    raise CheckError(f"{log}: the run did not finish")
                flat = {"messages": sdc_messages(text, log), "worst": {}, "arrival": {}}
                for fields in read_tsv(context["work"] / f"flat_{corner}.tsv"):
                    if fields[0] == "worst":
                        flat["worst"][fields[1]] = float(fields[2]) * 1e12
                    elif fields[0] == "annotation":
                        flat["unannotated"], flat["floating"] = int(fields[1]), int(fields[2])
                    elif fields[0] == "arrival" and int(fields[2]) > 0:
                        flat["arrival"][fields[1]] = float(fields[3])
                    elif fields[0] == "unknown":
                        raise CheckError(f"{log}: cannot find the driver {fields[1]}")
                if set(flat["worst"]) != {"max", "min"} or "unannotated" not in flat \
                        or set(flat["arrival"]) != {"clk_core", "pclk"}:
                    raise CheckError(f"flat_{corner}.tsv: results missing")
                context["flat"][corner] = flat
        if {"timing", "clocks"} & set(sections):
            parent_netlist(context, context["work"] / "parent.v")
            for corner in CORNERS:
                context["parent"][corner] = run_parent(context, corner)
    except CheckError as error:
        report.error("tool runs", str(error))
        sections = [name for name in sections if name in ("abstract", "gds", "netlist", "liberty")]

    checks = {"abstract": check_abstract, "gds": check_gds, "netlist": check_netlist, "liberty": check_liberty,
              "constraints": check_constraints, "timing": check_timing, "clocks": check_clocks}
    for name in SECTIONS:
        if name not in sections:
            continue
        try:
            checks[name](report, context)
        except CheckError as error:
            report.error(name, str(error))
        except (KeyError, IndexError, ValueError) as error:
            report.error(name, f"cannot parse: {type(error).__name__} {error}")

    text = report.render()
    rows = sum(len(table["rows"]) for table in report.tables)
    if report.failures:
        verdict = f"check-views: FAIL {len(report.failures)} of {rows} rows ({'; '.join(report.failures[:3])})"
    else:
        verdict = f"check-views: pass ({rows} rows, sections {', '.join(sections)})"
    args.report.write_text(text + "\n" + verdict + "\n")
    print(text)
    print(verdict)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check-views: FAIL the check stopped: {type(error).__name__} {error}")
        sys.exit(1)
