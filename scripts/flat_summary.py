#!/usr/bin/env python3
# ============================================================================
# flat_summary.py   Flat timing table and its limits
# ============================================================================
"""Gather the flat timing sessions into one table and hold them to limits.

Usage: flat_summary.py --output TABLE SUMMARY...

Each SUMMARY is one session's key and value lines (one mode at one corner).
Setup and hold slack must not be negative, the core clock skew across both
levels is at most 120 ps and within each bank copy at most 60 ps
(specification, section 10). Exits 1 on a missed limit and on a missing,
repeated or unreadable figure.
"""

import argparse
import sys

SKEW_LIMIT_PS = 120.0
BANK_SKEW_LIMIT_PS = 60.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

NUMBERS = ["wns_ps", "tns_ps", "hold_ps", "hold_tns_ps", "register_wns_ps", "register_tns_ps",
           "register_hold_ps", "register_hold_tns_ps", "skew_ps", "derated_skew_ps", "top_skew_ps",
           "bank_skew_ps", "flops", "top_flops", "bank_flops"]
COLUMNS = [("Mode", "mode"), ("Corner", "corner"), ("WNS", "wns_ps"), ("TNS", "tns_ps"),
           ("Hold", "hold_ps"), ("Hold TNS", "hold_tns_ps"), ("Reg WNS", "register_wns_ps"),
           ("Reg TNS", "register_tns_ps"), ("Reg hold", "register_hold_ps"), ("Skew", "skew_ps"),
           ("Derated", "derated_skew_ps"), ("Top skew", "top_skew_ps"), ("Bank skew", "bank_skew_ps")]


def read_summary(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] in values:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
            values[words[0]] = words[1]
    missing = [key for key in NUMBERS + ["mode", "corner", "worst_skew_bank"] if key not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for key in NUMBERS:
        values[key] = float(values[key])
    if values["corner"] not in CORNER_NAMES:
        raise ValueError(f"{path}: unknown corner {values['corner']}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("summaries", nargs="+")
    arguments = parser.parse_args()

    sessions = []
    try:
        for path in arguments.summaries:
            sessions.append(read_summary(path))
    except (OSError, ValueError) as error:
        print(f"FAIL  read  {error}")
        return 1
    keys = [(session["mode"], session["corner"]) for session in sessions]
    if len(set(keys)) != len(keys):
        print(f"FAIL  read  a mode and corner given twice: {keys}")
        return 1

    checks = []
    for session in sessions:
        where = f"{session['mode']} {CORNER_NAMES[session['corner']]}"
        checks += [
            (f"setup {where}", session["wns_ps"] >= 0, f"WNS {session['wns_ps']:.1f} ps (at least 0)"),
            (f"hold {where}", session["hold_ps"] >= 0, f"WNS {session['hold_ps']:.1f} ps (at least 0)"),
            (f"skew {where}", session["skew_ps"] <= SKEW_LIMIT_PS,
             f"{session['skew_ps']:.1f} ps over {session['flops']:.0f} core_clk flops "
             f"(at most {SKEW_LIMIT_PS:.0f})"),
            (f"bank skew {where}", session["bank_skew_ps"] <= BANK_SKEW_LIMIT_PS,
             f"{session['bank_skew_ps']:.1f} ps in {session['worst_skew_bank']} "
             f"(at most {BANK_SKEW_LIMIT_PS:.0f})"),
        ]

    rows = [[label for label, _ in COLUMNS]]
    for session in sessions:
        row = []
        for _, key in COLUMNS:
            value = session[key]
            row.append(CORNER_NAMES.get(value, value) if isinstance(value, str) else f"{value:.1f}")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    lines = ["Flat timing of hme_top with eight hme_bank copies, times in ps", ""]
    for row in rows:
        lines.append("  ".join(cell.rjust(width) if index > 1 else cell.ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")
    for name, passed, detail in checks:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    passed = sum(1 for _, ok, _ in checks if ok)
    lines.append(f"{passed} passed, {len(checks) - passed} failed")

    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
