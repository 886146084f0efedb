#!/usr/bin/env python3
# ============================================================================
# signoff_reports.py   Timing, clock, drop and power summary per level
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import sys

CORNERS_SLACK = ["SS", "FF"]
CORNERS_CLOCK = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]
ROLES = ["setup", "output setup", "hold", "output hold"]
WORST_INSTANCES = 8
POWER_GROUPS = ["sequential", "combinational", "clock", "macro", "pad"]
POWER_KINDS = ["internal", "switching", "leakage"]
IR_FIELDS = {"Total power": "power_w", "Supply voltage": "supply_v", "Worstcase voltage": "worst_v",
             "Average IR drop": "average_drop_v", "Worstcase IR drop": "worst_drop_v",
             "Percentage drop": "percent"}
IR_LINE = re.compile(r"^(Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|"
                     r"Percentage drop)\s*:\s*([-+0-9.eE]+)")
PATH_FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group):\s*(\S+)")
PATH_TIME = re.compile(r"^\s*([-0-9.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))")

# Drop map: colour steps from blue (no drop) to red (the level's worst)
MAP_COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8,
               0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
MAP_CELLS = 160

# Fill, decap, tap and edge cells draw no current and are left out of the
# worst instances, although their rail points are drawn in the map.
PASSIVE_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class SectionError(Exception):
    pass


def need(path, section):
    if not path.is_file() or path.stat().st_size == 0:
        raise SectionError(f"{section}: {path} is missing or empty")
    return path


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
def slacks(folder, mode, corner):
    table = need(folder / "timing" / mode / corner / "sta.tsv", f"timing {mode} {corner}")
    found = {role: {"count": 0, "failing": 0, "tns": 0.0, "wns": None, "path": None} for role in ROLES}
    with open(table) as rows:
        for line in rows:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in found:
                raise SectionError(f"timing {mode} {corner}: unexpected slack row in {table}")
            entry = found[fields[2]]
            value = float(fields[4])
            entry["count"] += 1
            if value < 0:
                entry["failing"] += 1
                entry["tns"] += value
            if entry["wns"] is None or value < entry["wns"]:
                entry["wns"] = value
                entry["path"] = (fields[6], fields[5])
    for role in ("setup", "hold"):
        if not found[role]["count"]:
            raise SectionError(f"timing {mode} {corner}: no {role} endpoints in {table}")
    return found


def worst_path(folder, mode, corner, check):
    report = need(folder / "timing" / mode / corner / f"{check}.rpt", f"timing {mode} {corner} {check} paths")
    paths, current = [], {}
    for line in report.read_text().splitlines():
        field = PATH_FIELD.match(line)
        if field:
            if field.group(1) == "Startpoint":
                current = {}
                paths.append(current)
            current[field.group(1)] = field.group(2)
            continue
        # The summary at the end of a path repeats the arrival negated
        time = PATH_TIME.match(line)
        if time:
            current.setdefault(time.group(2).split(" (")[0], float(time.group(1)))
    paths = [path for path in paths if "slack" in path and "data arrival time" in path]
    if not paths:
        raise SectionError(f"timing {mode} {corner}: no paths in {report}")
    return min(paths, key=lambda path: path["slack"])


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
def clock_sinks(folder, mode, corner):
    table = need(folder / "timing" / mode / corner / "sta.tsv", f"clocks {mode} {corner}")
    arrivals = {}
    with open(table) as rows:
        for line in rows:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
    if not arrivals:
        raise SectionError(f"clocks {mode} {corner}: no clock sinks in {table}")
    return {clock: (len(values), min(values), sum(values) / len(values), max(values))
            for clock, values in sorted(arrivals.items())}


# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
def drop_summary(folder, rail):
    log = need(folder / "ir" / f"{rail}.log", f"drop {rail}")
    values = {}
    for line in log.read_text().splitlines():
        match = IR_LINE.match(line.strip())
        if match:
            values[IR_FIELDS[match.group(1)]] = float(match.group(2))
    missing = [name for name in IR_FIELDS if IR_FIELDS[name] not in values]
    if missing:
        raise SectionError(f"drop {rail}: {log} gives no {', '.join(missing)}")
    return values


def drop_points(folder, rail, supply):
    table = need(folder / "ir" / f"{rail}.voltage.csv", f"drop map {rail}")
    points = []
    with open(table, newline="") as rows:
        reader = csv.reader(rows)
        header = next(reader, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise SectionError(f"drop map {rail}: {table} has no Instance ... Voltage header")
        for row in reader:
            voltage = float(row[5])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), drop))
    if not points:
        raise SectionError(f"drop map {rail}: {table} holds no points")
    return points


def worst_instances(points, cells):
    seen, worst = set(), []
    for name, x, y, drop in sorted(points, key=lambda point: -point[3]):
        if name in seen or PASSIVE_CELL.match(cells.get(name, "")):
            continue
        seen.add(name)
        worst.append((name, x, y, drop))
        if len(worst) == WORST_INSTANCES:
            break
    return worst


def drop_map(level, run, width, height, rails, scale, image):
    import klayout.db as db
    import klayout.lay as lay

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("DROP_MAP")
    steps = [layout.layer(step + 1, 0) for step in range(len(MAP_COLOURS))]
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)

    # One panel a rail, VDD above VSS, binned on a square grid
    cell = max(width, height) / MAP_CELLS
    gap = height * 0.15
    text = max(width, height) / 40
    for panel, (rail, points) in enumerate(rails):
        base = (len(rails) - 1 - panel) * (height + gap)
        bins = {}
        for _, x, y, drop in points:
            key = (int(x / cell), int(y / cell))
            bins[key] = max(bins.get(key, 0.0), drop)
        for (column, row), drop in bins.items():
            step = min(len(MAP_COLOURS) - 1, int(drop / scale * len(MAP_COLOURS))) if scale > 0 else 0
            top.shapes(steps[step]).insert(db.DBox(column * cell, base + row * cell,
                                                   (column + 1) * cell, base + (row + 1) * cell))
        top.shapes(outline).insert(db.DPath([db.DPoint(0, base), db.DPoint(width, base),
                                             db.DPoint(width, base + height), db.DPoint(0, base + height),
                                             db.DPoint(0, base)], text / 10))
        top.shapes(labels).insert(db.DText(rail, db.DTrans(db.DVector(0, base + height + 0.5 * text)), text, 0))

    # Title and colour scale
    title = f"{level} static drop at the virus" + (f", run {run}" if run else "")
    top_edge = (len(rails) - 1) * (height + gap) + height
    top.shapes(labels).insert(db.DText(title, db.DTrans(db.DVector(0, top_edge + 2.2 * text)), text, 0))
    key_width = width / len(MAP_COLOURS)
    for step, layer in enumerate(steps):
        top.shapes(layer).insert(db.DBox(step * key_width, -gap - text, (step + 1) * key_width, -gap))
    for share in (0.0, 0.5, 1.0):
        top.shapes(labels).insert(db.DText(f"{scale * 1e3 * share:.2f} mV",
                                           db.DTrans(db.DVector(width * share - 2 * text * share, -gap - 2.6 * text)),
                                           text * 0.8, 0))

    view.clear_layers()
    for step, colour in enumerate(MAP_COLOURS):
        node = lay.LayerPropertiesNode()
        node.source = f"{step + 1}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source in ("100/0", "101/0"):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(str(image), 800, int(800 * (box.height() + 4 * text) / box.width()))


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power_by_unit(folder):
    table = need(folder / "power" / "instances.tsv", "power by unit")
    units, cells = {}, {}
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise SectionError(f"power by unit: {table} has an unexpected header")
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            name = fields[0]
            cells[name] = fields[1]
            unit = name.split(".")[0] if name.startswith("u_") else "without a unit name"
            units[unit] = units.get(unit, 0.0) + float(fields[-1])
    return units, cells


# ----------------------------------------------------------------------------
# Report of one level
# ----------------------------------------------------------------------------
def level_report(folder, level, run, modes, image):
    summary = need(folder / "report.json", "verdict")
    report = json.loads(summary.read_text())
    figures = report.get("figures", {})
    lines = [f"{level}: sign-off summary", "=" * (len(level) + 18), ""]
    lines.append(f"{'Folder':<9} {folder}")
    lines.append(f"{'Run':<9} {run or 'not given'}")
    lines.append(f"{'Verdict':<9} SIGNOFF {report.get('verdict')} (command version {report.get('version')})")

    # Setup and hold
    lines += ["", "1 Setup and hold", "", "Every endpoint's slack from the timer's table, in ns; worst path below each row.", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<13} {'WNS':>9} {'TNS':>9} {'endpoints':>9} {'failing':>7}")
    for mode in modes:
        for corner in CORNERS_SLACK:
            found = slacks(folder, mode, corner)
            for role in ROLES:
                entry = found[role]
                if not entry["count"]:
                    continue
                lines.append(f"{mode:<6} {corner:<6} {role:<13} {entry['wns']:>+9.4f} {entry['tns']:>9.4f} "
                             f"{entry['count']:>9} {entry['failing']:>7}")
                lines.append(f"{'':<14}{entry['path'][0]} to {entry['path'][1]}")
    lines += ["", "Worst reported path of each check in the functional mode:", ""]
    lines.append(f"{'corner':<6} {'check':<6} {'group':<12} {'arrival':>8} {'required':>8} {'slack':>8}  endpoint")
    for corner in CORNERS_SLACK:
        for check in ("setup", "hold"):
            path = worst_path(folder, modes[0], corner, check)
            lines.append(f"{corner:<6} {check:<6} {path.get('Path Group', '-'):<12} {path['data arrival time']:>8.4f} "
                         f"{path['data required time']:>8.4f} {path['slack']:>+8.4f}  {path.get('Endpoint', '-')}")

    # Clocks
    lines += ["", "2 Clock insertion delay and skew", "",
              "Arrival at every register clock pin, in ns; skew is the largest less the smallest.",
              "Macro clock pins (the SRAMs in the bank, the banks at the top) are not counted.", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for mode in modes:
        for corner in CORNERS_CLOCK:
            for clock, (count, low, mean, high) in clock_sinks(folder, mode, corner).items():
                lines.append(f"{mode:<6} {corner:<6} {clock:<9} {count:>6} {low:>7.4f} {mean:>7.4f} {high:>7.4f} "
                             f"{high - low:>7.4f}")

    # Static drop
    lines += ["", "3 Static drop at the virus", ""]
    lines.append(f"{'rail':<5} {'power mW':>9} {'supply V':>9} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}")
    units, cells = power_by_unit(folder)
    rails = []
    for rail in RAILS:
        values = drop_summary(folder, rail)
        rails.append((rail, values, drop_points(folder, rail, values["supply_v"])))
        lines.append(f"{rail:<5} {values['power_w'] * 1e3:>9.2f} {values['supply_v']:>9.2f} "
                     f"{values['worst_drop_v'] * 1e3:>9.2f} {values['percent']:>8.2f} {values['average_drop_v'] * 1e3:>8.2f}")
    for rail, _, points in rails:
        lines += ["", f"Worst instances on {rail} (x, y in um):", ""]
        for name, x, y, drop in worst_instances(points, cells):
            lines.append(f"  {drop * 1e3:6.2f} mV  ({x:8.3f}, {y:8.3f})  {name}")
    width, height = figures.get("die_width_um"), figures.get("die_height_um")
    if not width or not height:
        raise SectionError("drop map: report.json gives no die size")
    scale = max(values["worst_drop_v"] for _, values, _ in rails)
    drop_map(level, run, width, height, [(rail, points) for rail, _, points in rails], scale, image)
    lines += ["", f"Drop map: {image.name} (both rails, colour scale 0 to {scale * 1e3:.2f} mV)."]

    # Power
    lines += ["", "4 Power at the virus", ""]
    wanted = [f"{name}_power_mw" for name in POWER_GROUPS + POWER_KINDS] + ["power_mw", "workload_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise SectionError(f"power: report.json gives no {', '.join(missing)}")
    lines.append(f"Typical corner, over {figures['workload_ns']:.2f} ns of the virus run, in mW:")
    lines.append("")
    for name in POWER_GROUPS:
        lines.append(f"  {name:<14} {figures[f'{name}_power_mw']:>9.3f}")
    lines.append(f"  {'total':<14} {figures['power_mw']:>9.3f}")
    lines.append("")
    for name in POWER_KINDS:
        lines.append(f"  {name:<14} {figures[f'{name}_power_mw']:>9.3f}")
    lines += ["", "Cells by unit, from the instance table, in mW (flattened buffers and logic have no unit name):", ""]
    for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
        if watts > 0:
            lines.append(f"  {unit:<24} {watts * 1e3:>9.3f}")
    idle = sorted(unit for unit, watts in units.items() if watts <= 0)
    if idle:
        lines.append(f"  No cell power in the table, counted in the macro group if macros: {', '.join(idle)}")
    lines.append("")
    for check in ("power", "ir"):
        for item in report.get("checks", {}).get(check, {}).get("items", []):
            if item["name"] in ("total", "drop/VDD", "drop/VSS"):
                lines.append(f"Sign-off {check} {item['name']}: {item['status']}, {item['text']}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="folder that holds one folder a level")
    parser.add_argument("--levels", nargs="+", default=["hme_bank", "hme_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--run", default="", help="name of the sign-off run")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    for level in args.levels:
        text = args.out / f"{level}.txt"
        image = args.out / f"{level}_drop.png"
        for stale in (text, image):
            stale.unlink(missing_ok=True)
        try:
            lines = level_report(args.signoff / level, level, args.run, args.modes, image)
        except (SectionError, OSError, ValueError, KeyError, IndexError) as error:
            image.unlink(missing_ok=True)
            failures.append(f"{level}: {error}")
            continue
        text.write_text("\n".join(lines) + "\n")
        print(f"reports: {text} and {image.name}")
    for failure in failures:
        print(f"reports: FAIL {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
