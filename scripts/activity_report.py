#!/usr/bin/env python3
# ============================================================================
# activity_report.py   Checks and summary of the hand-off activity files
# ============================================================================

import argparse
import pathlib
import re
import sys

from gate_common import CheckError

LEVELS = ["hme_top", "hme_bank"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"([-+0-9.eE]+)"
GROUP_LINE = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\d.]+%$")
WINDOW_LINE = re.compile(r"^WINDOW (start|end) ([\d.]+) ns core cycle (\d+)$")
TAIL_BYTES = 1 << 20


def window(work, gate, run):
    fields = (work / f"{run}.window").read_text().split()
    if len(fields) != 2:
        raise CheckError(f"{work / f'{run}.window'}: two times expected")
    start, end = (int(value) for value in fields)
    log = (gate / f"power_{run}.log").read_text().splitlines()
    verdicts = [line for line in log if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise CheckError(f"power_{run}.log: the dump's run did not pass")
    cycles = {}
    for line in log:
        match = WINDOW_LINE.match(line)
        if match:
            cycles[match.group(1)] = int(match.group(3))
    if set(cycles) != {"start", "end"} or end <= start:
        raise CheckError(f"power_{run}.log: no complete window")
    return start, end, cycles["end"] - cycles["start"]


def vcd_span(path, scope):
    path_words = scope.split(".")
    stack, found, variables, timescale = [], False, 0, None
    first = None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                timescale = " ".join(words[1:-1])
            elif words[0] == "$scope":
                stack.append(words[2])
                found = found or stack == path_words
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack[:len(path_words)] == path_words:
                variables += 1
            elif words[0] == "$enddefinitions":
                break
        else:
            raise CheckError(f"{path.name} ends inside its header")
        for line in dump:
            if line.startswith("#"):
                first = int(line[1:])
                break
    with open(path, "rb") as dump:
        dump.seek(max(0, path.stat().st_size - TAIL_BYTES))
        marks = [line for line in dump.read().split(b"\n") if line.startswith(b"#")]
    if timescale != "1 ps":
        raise CheckError(f"{path.name}: time scale {timescale}, 1 ps expected")
    if not found or not variables:
        raise CheckError(f"{path.name}: no signals under {scope}")
    if first is None or not marks:
        raise CheckError(f"{path.name}: no time marks")
    return first, int(marks[-1][1:]), variables


def power(path):
    groups = {}
    for line in path.read_text().splitlines():
        match = GROUP_LINE.match(line.strip())
        if match and match.group(1) in GROUPS and match.group(1) not in groups:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path.name} has no {', '.join(missing)} line")
    counts = {}
    for line in pathlib.Path(f"{path}.annotation").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts:
        raise CheckError(f"{path.name}.annotation gives no count of pins without activity")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    return groups, annotated, counts["unannotated"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, type=pathlib.Path, help="folder of the dumps")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="windows and power read-backs")
    parser.add_argument("--gate", required=True, type=pathlib.Path, help="logs of the dumps' runs")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--bank", required=True, help="instance that stands for the bank level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    scopes = {"hme_top": "hme_tb.dut", "hme_bank": f"hme_tb.dut.{args.bank}"}

    rows, failures, windows = [], [], {}
    for run in args.runs:
        try:
            windows[run] = window(args.work, args.gate, run)
        except (CheckError, OSError, ValueError) as error:
            failures.append(str(error))
            continue
        start, end, cycles = windows[run]
        for level in LEVELS:
            name = f"{level}_{run}.vcd"
            path = args.activity / name
            row = {"name": name, "size": None, "signals": None, "pins": None, "total": None, "cells": None}
            rows.append(row)
            try:
                row["size"] = path.stat().st_size
                first, last, row["signals"] = vcd_span(path, scopes[level])
                if (first, last) != (start, end):
                    raise CheckError(f"{name} spans {first} to {last} ps, the window {start} to {end} ps")
                groups, row["pins"], unannotated = power(args.work / f"{name}.power")
                if unannotated:
                    raise CheckError(f"{name}: {unannotated} pins of {level} without activity")
                row["total"] = groups["Total"][3] * 1e3
                row["cells"] = (groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]) * 1e3
            except (CheckError, OSError, ValueError) as error:
                failures.append(str(error))

    lines = ["Gate-level activity of the final netlists", ""]
    lines.append("Window of each run, from the log of its dump:")
    lines.append("")
    lines.append(f"{'run':<9} {'from ps':>9} {'to ps':>9} {'cycles':>6}")
    for run, (start, end, cycles) in windows.items():
        lines.append(f"{run:<9} {start:>9} {end:>9} {cycles:>6}")
    lines += ["", f"Scopes: hme_top {scopes['hme_top']}, hme_bank {scopes['hme_bank']}.",
              "Power is read back by the timer at the typical corner (TT, 0.70 V), in mW. The macros",
              "count only the switching of their pins here, without the 3 mW estimate.", ""]
    lines.append(f"{'file':<24} {'MB':>8} {'signals':>9} {'pins':>9} {'total':>9} {'cells':>9}")

    def shown(value, form):
        return "-" if value is None else format(value, form)

    for row in rows:
        size = None if row["size"] is None else row["size"] / 1e6
        lines.append(f"{row['name']:<24} {shown(size, '8.1f')} {shown(row['signals'], '9d')} "
                     f"{shown(row['pins'], '9d')} {shown(row['total'], '9.3f')} {shown(row['cells'], '9.3f')}")

    if not rows:
        failures.append("no activity file checked")
    lines.append("")
    lines += [f"  {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL activity: {'; '.join(failures)}")
    else:
        lines.append(f"PASS activity: {len(rows)} dumps over the window, every pin annotated")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
