#!/usr/bin/env python3
# ============================================================================
# figures.py   SLVT share, utilization, channels and instance count
# ============================================================================
"""Measure the layout figures that sign-off does not, and hold them to the
specification's limits.

Usage: figures.py --bank-placed DEF --bank DEF --top DEF --output TABLE LEF...

The bank's utilization is read from its placed DEF, everything else from
the final DEFs. Writes one table and 'N passed, N failed' last, and exits 1
on a missed limit or on an input that cannot be read.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import core_box, read_def  # noqa: E402

BANK_MASTER = "hme_bank"
BANK_COUNT = 8
SLVT_SUFFIX = "_ASAP7_75t_SL"

# Limits of the specification (sections 8 and 11). The bank starts at 63%
# utilization, read within the floorplan check's window of 3 points, and
# "about 300,000 instances" is read as within 10%.
SLVT_LIMIT = 0.25
UTILIZATION_TARGET = 0.63
UTILIZATION_WINDOW = 0.03
CHANNEL_LIMIT_UM = 12.0
INSTANCE_ESTIMATE = 300000
INSTANCE_WINDOW = 0.10
MACRO_COUNT = 64


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"size": None, "class": None}
                elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    incomplete = [name for name, master in masters.items() if not master["size"] or not master["class"]]
    if incomplete:
        raise ValueError(f"LEF macros without SIZE or CLASS: {incomplete[:3]}")
    return masters


def kind_of(master, masters):
    if master not in masters:
        raise ValueError(f"master {master} is in no LEF")
    lef_class = masters[master]["class"]
    if master == BANK_MASTER:
        return "banks"
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class == "CORE SPACER":
        return "fill"
    return "cells"


def count_level(design, masters):
    counts = {"cells": 0, "slvt": 0, "taps": 0, "fill": 0, "macros": 0, "banks": 0}
    for name, master, x, y, orientation in design["components"]:
        if x is None:
            raise ValueError(f"component {name} is not placed")
        kind = kind_of(master, masters)
        counts[kind] += 1
        if kind == "cells" and master.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
    return counts


def utilization(design, masters):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, master, x, y, orientation in design["components"]:
        if kind_of(master, masters) != "fill":
            width, height = masters[master]["size"]
            area += width * height
    return area / core_area, core


def channels(design, masters):
    banks = [c for c in design["components"] if c[1] == BANK_MASTER]
    if len(banks) != BANK_COUNT:
        raise ValueError(f"{len(banks)} bank instances in the top DEF, {BANK_COUNT} expected")
    width = masters[BANK_MASTER]["size"][0]
    rows = {}
    for name, master, x, y, orientation in banks:
        rows.setdefault(round(y, 3), []).append((x, name))
    gaps = []
    for y in sorted(rows):
        row = sorted(rows[y])
        for (x, name), (next_x, next_name) in zip(row, row[1:]):
            gaps.append((f"{name}-{next_name}", next_x - (x + width)))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-placed", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    rows = []
    checks = []

    def figure(name, level, value, limit, passed):
        rows.append((name, level, value, limit, "PASS" if passed else "FAIL"))
        checks.append(passed)

    try:
        masters = read_lefs(arguments.lefs)
        placed = read_def(arguments.bank_placed)
        bank = count_level(read_def(arguments.bank), masters)
        top_design = read_def(arguments.top)
        top = count_level(top_design, masters)
        if top["banks"] != BANK_COUNT:
            raise ValueError(f"{top['banks']} banks in the top DEF, {BANK_COUNT} expected")

        # SLVT share by level
        total = {key: top[key] + BANK_COUNT * bank[key] for key in bank}
        for level, counts in (("hme_bank", bank), ("hme_top", top), ("all", total)):
            share = counts["slvt"] / counts["cells"]
            figure("SLVT share of cells", level, f"{100 * share:.1f}% of {counts['cells']:,}",
                   f"at most {100 * SLVT_LIMIT:.0f}%", share <= SLVT_LIMIT)

        # Bank utilization at placement
        used, core = utilization(placed, masters)
        figure("Utilization, placed", "hme_bank",
               f"{100 * used:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
               f"{100 * UTILIZATION_TARGET:.0f} +/- {100 * UTILIZATION_WINDOW:.0f}%",
               abs(used - UTILIZATION_TARGET) <= UTILIZATION_WINDOW)

        # Channels between banks
        for name, gap in channels(top_design, masters):
            figure("Channel width", name, f"{gap:.2f} um", f"0 to {CHANNEL_LIMIT_UM:.0f} um",
                   0 < gap <= CHANNEL_LIMIT_UM)

        # Instances as placed
        instances = total["cells"] + total["macros"]
        figure("Instances (cells, macros)", "all",
               f"{instances:,} ({top['cells']:,} + {BANK_COUNT} x {bank['cells'] + bank['macros']:,})",
               f"{INSTANCE_ESTIMATE:,} +/- {100 * INSTANCE_WINDOW:.0f}%",
               abs(instances - INSTANCE_ESTIMATE) <= INSTANCE_WINDOW * INSTANCE_ESTIMATE)
        figure("Macros", "all", f"{total['macros']}", f"{MACRO_COUNT}", total["macros"] == MACRO_COUNT)
        rows.append(("Tap cells", "all", f"{total['taps']:,}", "", ""))
        rows.append(("Fill and decap cells", "all", f"{total['fill']:,}", "", ""))
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        rows.append(("Inputs read", "", f"{type(error).__name__}: {error}", "", "FAIL"))
        checks.append(False)

    header = ("Figure", "Level", "Measured", "Limit", "Result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    passed = sum(checks)
    lines.append("")
    lines.append(f"{passed} passed, {len(checks) - passed} failed")
    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if checks and passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
