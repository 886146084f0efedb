#!/usr/bin/env python3
# ============================================================================
# power_ratio.py   Virus against workload standard-cell power
# ============================================================================

import argparse
import pathlib
import re
import sys

from gate_common import CheckError, ELAPSED_LINE

RATIO_MIN = 1.4
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"([-+0-9.eE]+)"
GROUP_LINE = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[\d.]+%$")
WINDOW_START = re.compile(r"^WINDOW start ([\d.]+) ns core cycle (\d+)$")
WINDOW_END = re.compile(r"^WINDOW end ([\d.]+) ns core cycle (\d+)$")
WINDOW_TRAFFIC = re.compile(r"^WINDOW traffic lanes (\d+) blocks (\d+) reference_beats (\d+) results (\d+)$")


def power_groups(path):
    groups = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = GROUP_LINE.match(line.strip())
        if match and match.group(1) in GROUPS and match.group(1) not in groups:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)} line")
    return groups


def annotation(path):
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts:
        raise CheckError(f"{path} gives no count of pins without activity")
    return counts


def run_log(path):
    text = pathlib.Path(path).read_text().splitlines()
    verdicts = [line for line in text if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise CheckError(f"{path}: the run did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    start = [WINDOW_START.match(line) for line in text if WINDOW_START.match(line)]
    end = [WINDOW_END.match(line) for line in text if WINDOW_END.match(line)]
    traffic = [WINDOW_TRAFFIC.match(line) for line in text if WINDOW_TRAFFIC.match(line)]
    elapsed = [int(ELAPSED_LINE.match(line).group(1)) for line in text if ELAPSED_LINE.match(line)]
    if not (start and end and traffic):
        raise CheckError(f"{path} has no complete activity window")
    cycles = int(end[0].group(2)) - int(start[0].group(2))
    if cycles <= 0:
        raise CheckError(f"{path}: empty activity window")
    lanes, blocks, beats, results = (int(value) for value in traffic[0].groups())
    return {"start_ns": float(start[0].group(1)), "end_ns": float(end[0].group(1)),
            "first": int(start[0].group(2)), "cycles": cycles,
            "lanes": lanes / cycles, "blocks": blocks / cycles, "beats": beats / cycles,
            "results": results / cycles, "elapsed": elapsed[-1] if elapsed else None}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--virus", required=True, help="power report of the virus")
    parser.add_argument("--workload", required=True, help="power report of the workload")
    parser.add_argument("--virus-log", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Virus power ratio on the final top netlist", ""]
    failures = []
    try:
        runs = {}
        for name, report, log in (("virus", args.virus, args.virus_log),
                                  ("workload", args.workload, args.workload_log)):
            groups = power_groups(report)
            counts = annotation(report + ".annotation")
            window = run_log(log)
            cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
            runs[name] = (groups, counts, window, cells)
            if counts["unannotated"]:
                failures.append(f"{name}: {counts['unannotated']} pins without activity from the dump")

        lines.append("The window of each run, with the traffic per core cycle inside it:")
        lines.append("")
        lines.append(f"{'run':<9} {'cycles':>6} {'from ns':>9} {'to ns':>9} {'lanes':>6} {'blocks':>6} "
                     f"{'ref beats':>9} {'results':>7} {'pins':>8} {'sim s':>6}")
        for name, (groups, counts, window, cells) in runs.items():
            annotated = sum(value for key, value in counts.items() if key != "unannotated")
            lines.append(f"{name:<9} {window['cycles']:>6} {window['start_ns']:>9.3f} {window['end_ns']:>9.3f} "
                         f"{window['lanes']:>6.2f} {window['blocks']:>6.2f} {window['beats']:>9.2f} "
                         f"{window['results']:>7.2f} {annotated:>8} {str(window['elapsed']):>6}")
        lines += ["", "Power at the typical corner (TT, 0.70 V), in mW:", ""]
        lines.append(f"{'group':<14} {'virus':>9} {'workload':>9} {'ratio':>7}")
        virus_groups, workload_groups = runs["virus"][0], runs["workload"][0]
        for group in GROUPS:
            virus_mw = virus_groups[group][3] * 1e3
            workload_mw = workload_groups[group][3] * 1e3
            ratio = f"{virus_mw / workload_mw:.3f}" if workload_mw > 0 else "-"
            lines.append(f"{group:<14} {virus_mw:>9.3f} {workload_mw:>9.3f} {ratio:>7}")
        virus_cells, workload_cells = runs["virus"][3] * 1e3, runs["workload"][3] * 1e3
        if workload_cells <= 0:
            raise CheckError("the workload's standard-cell power is not positive")
        ratio = virus_cells / workload_cells
        lines.append(f"{'Cells':<14} {virus_cells:>9.3f} {workload_cells:>9.3f} {ratio:>7.3f}")
        lines += ["", f"Standard-cell power is the total less the macro and pad groups. "
                  f"Ratio {ratio:.3f}, at least {RATIO_MIN} required."]
        if ratio < RATIO_MIN:
            failures.append(f"ratio {ratio:.3f} below {RATIO_MIN}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        ratio = None

    lines.append("")
    lines += [f"  {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL virus_power_ratio: {'; '.join(failures)}")
    else:
        lines.append(f"PASS virus_power_ratio: {ratio:.3f} (at least {RATIO_MIN})")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
