#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Floorplan and scan targets of a placed level
# ============================================================================
"""Hold a placed DEF to the floorplan of the specification (section 8).

Usage: check_floorplan.py bank|top DEF LEF... [--settings FILE]

Prints one line per check and 'N passed, N failed' last. Exits 1 on any
failure, including a DEF or LEF that cannot be read.
"""

import re
import sys

MACRO_MASTER = "fakeregfile_128x64"
BANK_MASTER = "hme_bank"
SYNCHRONIZER_PATTERN = re.compile(r"_sync\.stage[12]\b")

results = []


def check(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "rows": []}
    text = open(path).read()

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise ValueError("no UNITS line")
    design["units"] = int(match.group(1))
    scale = design["units"]

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError("no DIEAREA line")
    design["die"] = tuple(int(value) / scale for value in match.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            design["components"].append((name, master, int(place.group(2)) / scale,
                                         int(place.group(3)) / scale, place.group(4)))
        else:
            design["components"].append((name, master, None, None, None))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"].append((words[1], use.group(1) if use else "SIGNAL",
                               layer.group(1) if layer else None,
                               (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None))
    return design


def pin_side(position, die, tolerance=1.0):
    x, y = position
    x0, y0, x1, y1 = die
    if abs(y - y0) <= tolerance:
        return "S"
    if abs(y - y1) <= tolerance:
        return "N"
    if abs(x - x0) <= tolerance:
        return "W"
    if abs(x - x1) <= tolerance:
        return "E"
    return "inside"


def layer_number(layer):
    match = re.match(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 0


def core_box(design):
    if not design["rows"]:
        return design["die"]
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    row_height = sorted({row[1] for row in design["rows"]})
    height = row_height[1] - row_height[0] if len(row_height) > 1 else 0.27
    return (x0, y0, x1, y1 + height)


def placed_size(master, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


# ----------------------------------------------------------------------------
# Bank checks
# ----------------------------------------------------------------------------
def check_bank(design, sizes):
    die = design["die"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    check("lef_masters", not missing, f"{len(missing)} masters without a LEF size {missing[:3]}")
    if missing:
        return

    unplaced = [c[0] for c in design["components"] if c[2] is None]
    check("all_placed", not unplaced, f"{len(unplaced)} unplaced components")

    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"]
               if not c[1].startswith("FILLER") and not c[1].startswith("DECAP"))
    utilization = area / core_area
    check("utilization", 0.60 <= utilization <= 0.66,
          f"{100 * utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core (60 to 66%)")

    macros = [c for c in design["components"] if c[1] == MACRO_MASTER]
    check("macro_count", len(macros) == 8, f"{len(macros)} macros (8)")
    if not macros:
        return
    orientations = sorted({c[4] for c in macros})
    check("macro_orientation", orientations == ["N"], f"orientations {orientations} (N: pins face west)")

    columns = sorted({round(c[2], 1) for c in macros})
    per_column = [sum(1 for c in macros if round(c[2], 1) == x) for x in columns]
    check("macro_columns", len(columns) == 4 and per_column == [2, 2, 2, 2],
          f"{len(columns)} columns holding {per_column} (4 columns of 2)")

    height = sizes[MACRO_MASTER][1]
    column_tops = [max(c[3] + height for c in macros if round(c[2], 1) == x) for x in columns]
    top_gap = max(core[3] - top for top in column_tops)
    lowest = min(c[3] for c in macros)
    check("macros_away_from_spine", top_gap <= 2.0 and lowest > core[1] + (core[3] - core[1]) / 4,
          f"columns end {top_gap:.2f} um below the far edge at most, lowest macro "
          f"{lowest - core[1]:.1f} um above the spine edge")

    strip = min(c[2] for c in macros) - core[0]
    gaps = [columns[i + 1] - (columns[i] + sizes[MACRO_MASTER][0]) for i in range(len(columns) - 1)]
    check("logic_strips", strip >= 12.0 and all(gap >= 12.0 for gap in gaps),
          f"west strip {strip:.1f} um, strips between columns {[round(g, 1) for g in gaps]} um (12 um at least)")

    halo = 0.5
    intruders = 0
    boxes = [(c[2] - halo, c[3] - halo, c[2] + sizes[MACRO_MASTER][0] + halo, c[3] + height + halo)
             for c in macros]
    for name, master, x, y, orientation in design["components"]:
        if master == MACRO_MASTER or x is None:
            continue
        width, tall = placed_size(master, orientation, sizes)
        for box in boxes:
            if x < box[2] and x + width > box[0] and y < box[3] and y + tall > box[1]:
                intruders += 1
                break
    check("macro_keepout", intruders == 0, f"{intruders} cells within {halo} um of a macro")

    signal_pins = [p for p in design["pins"] if p[1] not in ("POWER", "GROUND")]
    sides = {}
    for name, use, layer, position in signal_pins:
        side = pin_side(position, die) if position else "unplaced"
        sides[side] = sides.get(side, 0) + 1
    check("pin_side", set(sides) == {"S"}, f"signal pins by side {sides} (all on the spine edge, S)")

    high = sorted({p[2] for p in signal_pins if layer_number(p[2]) > 6})
    check("pin_layers", not high, f"pins above M6: {high}")

    groups = {}
    for name, use, layer, position in signal_pins:
        if position is None:
            continue
        prefix = name.split("_")[0] if "_" in name else name
        groups.setdefault(prefix, []).append(position[0])
    spans = {prefix: (min(xs), max(xs)) for prefix, xs in groups.items()}
    overlapping = [(a, b) for a in spans for b in spans if a < b
                   and a in ("ins", "prb", "res", "cfg") and b in ("ins", "prb", "res", "cfg")
                   and spans[a][0] < spans[b][1] and spans[b][0] < spans[a][1]]
    check("pin_groups", not overlapping, f"interface groups overlapping in x: {overlapping}")

    check_scan(design)


def check_scan(design):
    flops = [c for c in design["components"] if re.match(r"(S?DFF|SDF|DHL|DLL|DFFASR)", c[1])]
    synchronizers = [c for c in flops if SYNCHRONIZER_PATTERN.search(c[0])]
    plain = [c for c in flops if not c[1].startswith("SDF") and c not in synchronizers]
    scanned = [c for c in synchronizers if c[1].startswith("SDF")]
    check("scan_flops", bool(flops) and not plain,
          f"{len(flops)} flip-flops, {len(plain)} without scan outside synchronizers {[c[0] for c in plain[:3]]}")
    check("synchronizers_unscanned", not scanned,
          f"{len(synchronizers)} synchronizer stages, {len(scanned)} of them scan flops {[c[0] for c in scanned[:2]]}")


# ----------------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------------
def check_top(design, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check("aspect_ratio", abs(width / height - 2.0) <= 0.02, f"{width:.1f} x {height:.1f} um (2:1)")

    banks = sorted((c for c in design["components"] if c[1] == BANK_MASTER), key=lambda c: c[0])
    check("bank_count", len(banks) == 8, f"{len(banks)} banks (8)")
    if len(banks) != 8 or BANK_MASTER not in sizes:
        return
    by_name = {c[0]: c for c in banks}
    names = [f"u_bank{i}" for i in range(8)]
    check("bank_names", all(name in by_name for name in names), "u_bank0 to u_bank7")
    if not all(name in by_name for name in names):
        return
    bank_width, bank_height = sizes[BANK_MASTER]
    north = [by_name[f"u_bank{i}"] for i in range(4)]
    south = [by_name[f"u_bank{i}"] for i in range(4, 8)]
    check("bank_orientation", all(c[4] == "N" for c in north) and all(c[4] == "FS" for c in south),
          f"north {[c[4] for c in north]} (R0), south {[c[4] for c in south]} (MX)")
    check("bank_order", [c[2] for c in north] == sorted(c[2] for c in north)
          and [c[2] for c in south] == sorted(c[2] for c in south)
          and all(abs(north[i][2] - south[i][2]) < 0.01 for i in range(4)),
          "banks 0 to 3 west to east in the north row, bank b+4 under bank b")
    channels = [north[i + 1][2] - (north[i][2] + bank_width) for i in range(3)]
    check("channel_width", all(0 < channel <= 12.0 for channel in channels),
          f"channels {[round(c, 2) for c in channels]} um (12 um at most)")
    spine = min(c[3] for c in north) - (max(c[3] for c in south) + bank_height)
    check("spine", spine > 0, f"spine {spine:.1f} um high")

    expected = {"recon": {"N"}, "probe": {"S"}, "result": {"S"}, "ring": {"S"}, "scan": {"S"},
                "test": {"S"}, "core": {"S"}}
    wrong = []
    for name, use, layer, position in design["pins"]:
        if use in ("POWER", "GROUND") or position is None:
            continue
        side = pin_side(position, die)
        prefix = name.split("_")[0]
        if name.startswith("ref_in"):
            allowed = {"W"}
        elif name.startswith("ref_out"):
            allowed = {"E"}
        else:
            allowed = expected.get(prefix, {"N", "S", "E", "W"})
        if side not in allowed:
            wrong.append(name)
    check("pin_sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:3]}")

    west_end = die[0] + width / 4
    far = [p[0] for p in design["pins"] if p[3] and (p[0].startswith("ring_") or p[0].startswith("scan_")
                                                   or p[0] == "test_mode") and p[3][0] > west_end]
    check("ring_test_west", not far, f"{len(far)} ring or test pins east of the west quarter {far[:3]}")

    high = sorted({p[2] for p in design["pins"] if p[1] not in ("POWER", "GROUND") and layer_number(p[2]) > 7})
    check("pin_layers", not high, f"pins above M7: {high}")
    check_scan(design)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def check_settings(level, path):
    text = open(path).read()
    match = (re.search(r"set_routing_layers\s+.*-signal\s+\S*?-?(M\d+)", text)
             or re.search(r"^set\s+signal_layers\s+\S*?-?(M\d+)\s*$", text, re.MULTILINE))
    top = match.group(1) if match else None
    want = "M6" if level == "bank" else "M7"
    check("routing_layers", top == want, f"signal routing up to {top} in {path} ({want})")


def main(argv):
    if len(argv) < 4 or argv[1] not in ("bank", "top"):
        print(__doc__)
        return 2
    level, def_path = argv[1], argv[2]
    rest = argv[3:]
    settings = None
    if "--settings" in rest:
        index = rest.index("--settings")
        settings = rest[index + 1]
        rest = rest[:index] + rest[index + 2:]
    try:
        sizes = read_lef_sizes(rest)
        design = read_def(def_path)
        if level == "bank":
            check_bank(design, sizes)
        else:
            check_top(design, sizes)
        if settings:
            check_settings(level, settings)
    except (OSError, ValueError, KeyError, IndexError) as error:
        check("read", False, f"{type(error).__name__}: {error}")
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
