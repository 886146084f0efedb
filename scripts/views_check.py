#!/usr/bin/env python3
# ============================================================================
# views_check.py   Read-back of the top's hand-off views
# ============================================================================
"""Read the top's abstract, netlist and timing views back against the design.

Usage: views_check.py --lef LEF --notes NOTES --netlist NETLIST
                      [--timing LIBERTY PORT_REPORT ...] --output FILE

Every signal pin of the abstract must lie on the edge and layer, and within
the span, that the pin table of the integration notes gives for it, and
every row of the table must hold a pin. The outline, the obstructions and
the supply pins under the bumps are held to the notes as well, and the
abstract, the netlist and each Liberty view must name the same ports. Each
timing view's setup and hold arcs are looked up at the slews of the flow's
own report of the same port and corner, and must lie within the tolerance
of the flow's figure. Prints one line per check, writes them to FILE, and
exits 1 on any failure or on a file that cannot be read.
"""

import argparse
import fnmatch
import json
import re
import sys

# Largest difference between an arc and the flow's figure (ps). The view
# takes the input net's wire delay from an ideal source where the flow has
# the drive cell of the constraints, and its tables are interpolated between
# slews 40 to 160 ps apart, which together came to 3.2 ps at most.
ARC_TOLERANCE = 5.0
# The notes give spans to 0.1 um.
SPAN_TOLERANCE = 0.1
EDGE_TOLERANCE = 0.001
EDGE_NAMES = {"rise": "rising", "fall": "falling"}
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

lines = []
failures = 0


def report(passed, check, item, detail):
    global failures
    failures += not passed
    lines.append(f"{'PASS' if passed else 'FAIL'}  {check:<10} {item:<28} {detail}")


# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------
def section(text, title):
    match = re.search(rf"^\d+ {title}\n=+\n(.*?)(?=^\d+ .*\n=+\n|\Z)", text, re.M | re.S)
    if not match:
        raise ValueError(f"the notes have no section '{title}'")
    return match.group(1)


def table_rows(text, first_header):
    """Rows of the simple table whose first header cell is first_header."""
    block = text.splitlines()
    for start, line in enumerate(block):
        if line.startswith("=") and start + 1 < len(block) and block[start + 1].startswith(first_header):
            break
    else:
        raise ValueError(f"no table headed '{first_header}'")
    rule = block[start]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]
    spans[-1] = (spans[-1][0], 10000)
    rows = []
    rules = 0
    for line in block[start + 1:]:
        if line.startswith("="):
            rules += 1
            if rules == 2:
                break
            continue
        if rules == 0 or not line.strip():
            continue
        cells = [line[a:b].strip() for a, b in spans]
        if rows and not cells[1]:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)
    return rows


def read_notes(path):
    text = open(path).read()
    pins_text = section(text, "Outline, pins and layers")
    outline = re.search(r"outline\s+is\s+([\d.]+)\s+x\s+([\d.]+)\s+um", pins_text)
    if not outline:
        raise ValueError("the notes give no outline")
    rows = []
    for names, edge, position in table_rows(pins_text, "Pins"):
        side, layer = [part.strip() for part in edge.split(",")]
        span = re.search(r"\b([xy]) ([\d.]+) to ([\d.]+) um", position)
        rows.append({
            "patterns": re.findall(r"``([^`]+)``", names),
            "edge": side.lower(),
            "layer": layer,
            "span": (span.group(1), float(span.group(2)), float(span.group(3))) if span else None,
            "pins": 0,
        })
    supply = section(text, "Supply")
    bumps = re.search(r"([\d.]+)\s+um\s+pitch.*?in\s+(\d+)\s+columns\s+and\s+(\d+)\s+rows", supply, re.S)
    pad = re.search(r"([\d.]+)\s+um\s+pad", text)
    corner = re.search(r"bump\s+at\s+the\s+south-west\s+corner\s+is\s+(VDD|VSS)", text)
    if not (bumps and pad and corner):
        raise ValueError("the notes give no bump pitch, array, pad or corner net")
    return {
        "width": float(outline.group(1)),
        "height": float(outline.group(2)),
        "rows": rows,
        "bump_pitch": float(bumps.group(1)),
        "bump_columns": int(bumps.group(2)),
        "bump_rows": int(bumps.group(3)),
        "bump_pad": float(pad.group(1)),
        "corner_net": corner.group(1),
    }


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    layer = None
    obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and macro["size"] is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            obstruction = True
            pin = None
        elif words[0] == "END" and len(words) == 2 and pin and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and obstruction:
            obstruction = False
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pin["shapes"].append((layer, box))
            elif obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def pin_edge(shapes, width, height):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= EDGE_TOLERANCE:
            edges.add("west")
        if x1 >= width - EDGE_TOLERANCE:
            edges.add("east")
        if y0 <= EDGE_TOLERANCE:
            edges.add("south")
        if y1 >= height - EDGE_TOLERANCE:
            edges.add("north")
    return " ".join(sorted(edges)) or "inside"


def check_abstract(macro, notes):
    width, height = notes["width"], notes["height"]
    size = macro["size"]
    report(size == (width, height), "outline", "hme_top", f"{size[0]} x {size[1]} um, notes {width} x {height} um")

    # Signal pins against the pin table
    signals = [pin for pin in macro["pins"].values() if pin["use"] == "SIGNAL"]
    matched = 0
    for pin in signals:
        rows = [row for row in notes["rows"]
                if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in row["patterns"])]
        if len(rows) != 1:
            report(False, "pin", pin["name"], f"matches {len(rows)} rows of the pin table")
            continue
        row = rows[0]
        row["pins"] += 1
        layers = sorted({layer for layer, _ in pin["shapes"]})
        edge = pin_edge(pin["shapes"], width, height)
        x0 = min(box[0] for _, box in pin["shapes"])
        y0 = min(box[1] for _, box in pin["shapes"])
        x1 = max(box[2] for _, box in pin["shapes"])
        y1 = max(box[3] for _, box in pin["shapes"])
        where = f"{edge} {' '.join(layers)}"
        expected = f"{row['edge']} {row['layer']}"
        if where != expected:
            report(False, "pin", pin["name"], f"{where:<12} notes: {expected}")
            continue
        if row["span"]:
            axis, low, high = row["span"]
            centre = (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2
            if not low - SPAN_TOLERANCE <= centre <= high + SPAN_TOLERANCE:
                report(False, "pin", pin["name"], f"{where:<12} {axis} {centre:.3f} um, notes: {low} to {high} um")
                continue
        matched += 1
    report(matched == len(signals) and matched > 0, "pins", f"{matched} of {len(signals)}",
           "signal pins on the edge, layer and span of their row")
    for row in notes["rows"]:
        report(row["pins"] > 0, "pin row", " ".join(row["patterns"])[:28],
               f"{row['pins']} pins, {row['edge']} {row['layer']}")

    # Obstructions through M7 over the whole outline
    for number in range(1, 8):
        layer = f"M{number}"
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                    for box in macro["obstructions"].get(layer, []))
        report(whole, "obstruct", layer, "closed over the outline" if whole else "not closed over the outline")

    # Supply pins under the bumps
    pitch = notes["bump_pitch"]
    columns, rows = notes["bump_columns"], notes["bump_rows"]
    half = notes["bump_pad"] / 2
    x_first = width / 2 - (columns - 1) * pitch / 2
    y_first = height / 2 - (rows - 1) * pitch / 2
    other = {"VDD": "VSS", "VSS": "VDD"}
    bumps = []
    for column in range(columns):
        for row in range(rows):
            net = notes["corner_net"] if (column + row) % 2 == 0 else other[notes["corner_net"]]
            bumps.append((net, x_first + column * pitch, y_first + row * pitch))
    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        if not pin:
            report(False, "supply", net, "no pin")
            continue
        shapes = pin["shapes"]
        layers = sorted({layer for layer, _ in shapes})
        report(layers == ["M9"], "supply", net, f"{len(shapes)} shapes on {' '.join(layers)}")
        outside = 0
        for _, (x0, y0, x1, y1) in shapes:
            if not any(bump_net == net and x0 >= x - half - EDGE_TOLERANCE and x1 <= x + half + EDGE_TOLERANCE
                       and y0 >= y - half - EDGE_TOLERANCE and y1 <= y + half + EDGE_TOLERANCE
                       for bump_net, x, y in bumps):
                outside += 1
        report(outside == 0, "supply", net, f"{outside} shapes outside the pads of its bumps")
        bare = [(x, y) for bump_net, x, y in bumps if bump_net == net and not any(
            x0 < x + half and x1 > x - half and y0 < y + half and y1 > y - half for _, (x0, y0, x1, y1) in shapes)]
        report(not bare, "supply", net, f"{sum(bump_net == net for bump_net, _, _ in bumps) - len(bare)} "
                                        f"of {sum(bump_net == net for bump_net, _, _ in bumps)} bumps hold a pin")


# ----------------------------------------------------------------------------
# Netlist and Liberty ports
# ----------------------------------------------------------------------------
def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, module):
    text = open(path).read()
    start = text.find(f"module {module}")
    if start < 0:
        raise ValueError(f"the netlist has no module {module}")
    body = text[start:text.find("endmodule", start)]
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for name in match.group(4).split(","):
            ports.update(bits(name.strip().lstrip("\\"), msb, lsb))
    return ports


def compare_ports(kind, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    report(not missing and not extra, "ports", kind,
           f"{len(found)} ports, {len(missing)} missing, {len(extra)} extra {' '.join((missing + extra)[:4])}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def parse_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'\{|\}|;|"[^"]*"|[^\s{};]+[^{};]*?(?=\s*[{};])', text)
    root = ("root", "", {}, [])
    stack = [root]
    pending = ""
    for token in tokens:
        value = token.group(0)
        if value == "{":
            match = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", pending, re.S)
            kind, name = (match.group(1), match.group(2).strip().strip('"')) if match else (pending.strip(), "")
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = ""
        elif value == "}":
            stack.pop()
            pending = ""
        elif value == ";":
            statement = pending.strip()
            pending = ""
            match = re.match(r"(\w+)\s*:\s*(.*)$", statement, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
                continue
            match = re.match(r"(\w+)\s*\((.*)\)$", statement, re.S)
            if match:
                stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
        else:
            pending += " " + value
    return root


def numbers(argument):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE]-?\d+)?", argument)]


def read_liberty(path):
    root = parse_groups(open(path).read())
    library = root[3][0]
    templates = {}
    cell = None
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = group[2]
        elif group[0] == "cell":
            cell = group
    if cell is None:
        raise ValueError(f"{path} holds no cell")
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            elif child[0] == "bus":
                collect(child)
    collect(cell)
    return templates, pins


def table(group, templates):
    template = templates.get(group[1], {})
    attributes = group[2]
    axes = {}
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if variable and index:
            axes[variable] = numbers(index[0] if isinstance(index, list) else index)
    values = [numbers(row) for row in re.findall(r'"([^"]*)"', " ".join(attributes["values"]))]
    return axes, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(len(axis) - 2, sum(point <= value for point in axis) - 1))
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(axes, values, related, constrained):
    related_axis = axes.get("related_pin_transition", [0.0])
    constrained_axis = axes.get("constrained_pin_transition", [0.0])
    i0, i1, fi = interpolate(related_axis, related)
    j0, j1, fj = interpolate(constrained_axis, constrained)
    if len(values) == len(constrained_axis) and len(related_axis) != len(constrained_axis):
        values = [list(row) for row in zip(*values)]
    row0 = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fj
    row1 = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fj
    return row0 + (row1 - row0) * fi


def check_timing(liberty, port_report):
    templates, pins = read_liberty(liberty)
    corner = json.load(open(port_report))
    tag = CORNER_NAMES.get(corner["corner"], corner["corner"])
    for clock in ("core_clk", "ring_clk"):
        kinds = {child[2].get("timing_type") for child in pins.get(clock, ("", "", {}, []))[3]}
        present = {"min_clock_tree_path", "max_clock_tree_path"} <= kinds
        report(present, "insertion", f"{clock} {tag}", "clock tree paths present" if present else "no clock tree path")

    largest = 0.0
    compared = 0
    for entry in corner["paths"]:
        port, delay, edge = entry["port"], entry["delay"], entry["edge"]
        item = f"{port} {tag} {'setup' if delay == 'max' else 'hold'} {edge}"
        checks = entry["report"].get("checks", [])
        if not checks:
            report(False, "arc", item, "the flow reports no path")
            continue
        path = checks[0]
        if path.get("type") != "check" or "target_clock_path" not in path:
            report(False, "arc", item, f"the flow's worst path is of type {path.get('type')}, not a register check")
            continue
        source, target = path["source_path"], path["target_clock_path"]
        port_arrival = source[0]["arrival"] * 1e12
        data_delay = path["data_arrival_time"] * 1e12 - port_arrival
        clock_pin = target[0]["pin"]
        latency = (target[-1]["arrival"] - target[0]["arrival"]) * 1e12
        margin = path["margin"] * 1e12
        crpr = path["crpr"] * 1e12
        # The report gives the setup time as the margin, and the hold time
        # with its sign turned.
        if delay == "max":
            flow = data_delay + margin - latency - crpr
            kind = f"setup_{EDGE_NAMES[path['target_clock_edge']]}"
        else:
            flow = latency - margin - crpr - data_delay
            kind = f"hold_{EDGE_NAMES[path['target_clock_edge']]}"
        arcs = [child for child in pins.get(port, ("", "", {}, []))[3]
                if child[0] == "timing" and child[2].get("timing_type") == kind
                and child[2].get("related_pin") == clock_pin]
        constraint = [child for arc in arcs for child in arc[3] if child[0] == f"{edge}_constraint"]
        if len(constraint) != 1:
            report(False, "arc", item, f"{len(constraint)} {kind} {edge} arcs to {clock_pin} in the view")
            continue
        axes, values = table(constraint[0], templates)
        view = lookup(axes, values, target[0]["slew"] * 1e12, source[0]["slew"] * 1e12)
        difference = view - flow
        largest = max(largest, abs(difference))
        compared += 1
        report(abs(difference) <= ARC_TOLERANCE, "arc", item,
               f"view {view:8.1f} ps, flow {flow:8.1f} ps, difference {difference:+5.1f} ps")
    report(compared == len(corner["paths"]) and largest <= ARC_TOLERANCE, "arcs", f"{compared} at {tag}",
           f"largest difference {largest:.1f} ps (at most {ARC_TOLERANCE} ps)")
    return set(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timing", nargs=2, action="append", default=[], metavar=("LIBERTY", "PORT_REPORT"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        notes = read_notes(arguments.notes)
        macro = read_lef(arguments.lef)
        check_abstract(macro, notes)
        lef_ports = {name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
        compare_ports("netlist", netlist_ports(arguments.netlist, "hme_top"), lef_ports)
        for liberty, port_report in arguments.timing:
            liberty_pins = check_timing(liberty, port_report)
            corner = json.load(open(port_report))["corner"]
            compare_ports(f"liberty {CORNER_NAMES.get(corner, corner)}", liberty_pins, lef_ports)
        if not arguments.timing:
            report(False, "arcs", "none", "no timing view given")
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        report(False, "read", "inputs", str(error))

    passed = sum(line.startswith("PASS") for line in lines)
    lines.append(f"{passed} passed, {failures} failed")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("PASS  arc ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
