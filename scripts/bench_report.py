#!/usr/bin/env python3
# ============================================================================
# bench_report.py   Top testbench run on the final netlist
# ============================================================================

import argparse
import pathlib
import re
import sys

from gate_common import ELAPSED_LINE, digest

STATUS_LINE = re.compile(r"^RING status ([0-9a-fA-F]{3}) at core cycle (\d+)$")
BIST_WRITE_LINE = re.compile(r"^RING bist_write status (\d) at core cycle (\d+)$")
BIST_TIME_LINE = re.compile(r"^BIST finished within (\d+) core cycles of its start$")

# STATUS bits
ENABLED = 1 << 1
RUNNING = 1 << 2
DONE = 1 << 3
PASSED = 1 << 4
REFUSED = 1 << 5


def bist_findings(statuses, bist_lines):
    """Refusal under traffic, then a run that passes, from the STATUS reads."""
    failures = []
    rows = []
    refused = [cycle for value, cycle in statuses if value & REFUSED and value & ENABLED
               and not value & (RUNNING | DONE)]
    running = [cycle for value, cycle in statuses if value & RUNNING]
    passed = [cycle for value, cycle in statuses
              if value & DONE and value & PASSED and not value & (RUNNING | REFUSED)]
    if refused:
        rows.append(f"Refused       bist_refused set with the engine enabled, core cycle {refused[0]}")
    else:
        failures.append("no STATUS read showed a refused BIST start while enabled")
    if running:
        rows.append(f"Running       bist_running first read at core cycle {running[0]}")
    else:
        failures.append("no STATUS read showed BIST running")
    if passed and running and passed[-1] > running[-1]:
        rows.append(f"Passed        bist_done and bist_pass, core cycle {passed[-1]}")
    else:
        failures.append("no STATUS read showed BIST done and passed after it ran")
    if refused and running and refused[0] > running[0]:
        failures.append("the refusal was seen after BIST ran")
    if bist_lines:
        rows.append(f"Duration      done within {bist_lines[-1]} core cycles of the start")
    else:
        failures.append("the bench did not report the end of BIST")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Testbench run {args.run} on the final netlist", ""]
    lines += [f"Netlist       {path} (sha256 {digest(path)})" for path in args.netlist]
    failures = []
    try:
        text = pathlib.Path(args.log).read_text().splitlines()
        errors = [line for line in text if line.startswith("ERROR")]
        verdicts = [line for line in text if line.startswith("BENCH ")]
        statuses = [(int(m.group(1), 16), int(m.group(2)))
                    for m in map(STATUS_LINE.match, text) if m]
        writes = [(int(m.group(1)), int(m.group(2)))
                  for m in map(BIST_WRITE_LINE.match, text) if m]
        bist_lines = [int(m.group(1)) for m in map(BIST_TIME_LINE.match, text) if m]
        elapsed = [int(m.group(1)) for m in map(ELAPSED_LINE.match, text) if m]
        figures = [line for line in text if line.startswith("FIGURE ")]
        for line in text:
            if line.startswith(("RING ", "BIST finished")) and not (
                    STATUS_LINE.match(line) or BIST_WRITE_LINE.match(line) or BIST_TIME_LINE.match(line)):
                failures.append(f"unparsed line: {line}")

        lines.append(f"Run time      {elapsed[-1] if elapsed else 'not recorded'} s")
        lines += [f"Figure        {line[len('FIGURE '):]}" for line in figures]
        if args.run == "bist":
            rows, bist_failures = bist_findings(statuses, bist_lines)
            lines += rows
            failures += bist_failures
            lines += ["", "STATUS reads as they changed, and the BIST writes:"]
            events = [(cycle, f"STATUS {value:03x}") for value, cycle in statuses]
            events += [(cycle, f"BIST write answered with status {status}") for status, cycle in writes]
            lines += [f"  core cycle {cycle:>6}  {event}" for cycle, event in sorted(events)]
        if not verdicts:
            failures.append("the bench printed no verdict, the run did not finish")
        elif verdicts[-1] != "BENCH PASS":
            failures.append(verdicts[-1])
        failures += errors[:20]
    except OSError as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"  {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL bench {args.run} on the final netlist: {len(failures)} fault{'' if len(failures) == 1 else 's'}")
    else:
        lines.append(f"PASS bench {args.run} on the final netlist")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
