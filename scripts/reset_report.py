#!/usr/bin/env python3
# ============================================================================
# reset_report.py   Control outputs after reset in four states
# ============================================================================

import argparse
import pathlib
import re
import sys

from gate_common import CheckError, ELAPSED_LINE, digest

CORE_PERIOD = 0.714
RING_PERIOD = 10.0

RESET_LINE = re.compile(r"^RESET level (\S+) reset_ns ([\d.]+) release_ns ([\d.]+) end_ns ([\d.]+) "
                        r"core_edges (\d+) ring_edges (\d+)$")
OUTPUT_LINE = re.compile(r"^OUTPUT (\S+) class (control|other) domain (core|ring) "
                         r"resolved_ns (-?[\d.]+) edges (-?\d+) last_unknown_ns (-?[\d.]+) "
                         r"at_release (\S+) at_end (\S+)$")


def read_log(path):
    header = None
    outputs = []
    elapsed = None
    done = False
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("RESET level"):
            match = RESET_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {path}: {line}")
            header = match.groups()
        elif line.startswith("OUTPUT"):
            match = OUTPUT_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {path}: {line}")
            outputs.append(match.groups())
        elif line == "RESET done":
            done = True
        elif ELAPSED_LINE.match(line):
            elapsed = int(ELAPSED_LINE.match(line).group(1))
        elif re.search(r"\berror\b|\bfatal\b", line, re.IGNORECASE):
            raise CheckError(f"simulator reported: {line}")
    if not done or header is None or not outputs:
        raise CheckError(f"{path} has no complete result, the simulation did not finish")
    return header, outputs, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["hme_bank", "hme_top"], required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Four-state reset simulation of {args.level}", "",
             f"Netlist       {args.netlist} (sha256 {digest(args.netlist)})"]
    failures = []
    notes = []
    try:
        (level, reset_ns, release_ns, end_ns, core_edges, ring_edges), outputs, elapsed = read_log(args.log)
        reset_ns, release_ns, end_ns = float(reset_ns), float(release_ns), float(end_ns)
        if level != args.level:
            raise CheckError(f"log is of {level}")
        if abs(reset_ns - args.reset_ns) > 1e-6:
            raise CheckError(f"resets held {reset_ns} ns, {args.reset_ns} ns required")
        resets = "core_rst_n and ring_rst_n" if level == "hme_top" else "core_rst_n"
        clocks = f"core {CORE_PERIOD} ns, ring {RING_PERIOD} ns" if level == "hme_top" \
            else f"core {CORE_PERIOD} ns"
        lines += [f"Start         every flop and macro word unknown, no initial values",
                  f"Resets        {resets} low from 0 to {release_ns:.3f} ns, then high to "
                  f"{end_ns:.3f} ns ({core_edges} core edges)",
                  f"Clocks        {clocks}, outputs sampled at every falling core edge",
                  f"Edges         rising edges of the output's clock before it was known",
                  f"Run time      {elapsed if elapsed is not None else 'not recorded'} s", "",
                  f"{'output':<18} {'class':<7} {'clock':<5} {'known from':>11} {'edges':>6} "
                  f"{'in reset':>17} {'at end':>17}  result"]
        for name, kind, domain, resolved, edges, last_unknown, at_release, at_end in outputs:
            resolved, last_unknown = float(resolved), float(last_unknown)
            problems = []
            if resolved < 0.0:
                problems.append("unknown at the end of the run")
            elif last_unknown >= release_ns:
                problems.append(f"unknown at {last_unknown:.3f} ns, after the reset ended")
            if kind == "control" and not problems and int(at_release, 16) != 0:
                problems.append(f"{at_release} while in reset, 0 required")
            known = f"{resolved:.3f} ns" if resolved >= 0.0 else "never"
            edges = edges if resolved >= 0.0 else "-"
            result = "pass" if not problems else "FAIL" if kind == "control" else "note"
            lines.append(f"{name:<18} {kind:<7} {domain:<5} {known:>11} {edges:>6} "
                         f"{at_release.lstrip('0') or '0':>17} {at_end.lstrip('0') or '0':>17}  {result}")
            if kind == "control":
                failures += [f"{name}: {problem}" for problem in problems]
            else:
                notes += [f"{name}: {problem}" for problem in problems]
    except (CheckError, OSError, ValueError) as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"  note: {note}" for note in notes]
    lines += [f"  {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL reset_four_state {args.level}: {len(failures)} fault{'' if len(failures) == 1 else 's'}")
    else:
        lines.append(f"PASS reset_four_state {args.level}: every control output known and 0 "
                     f"in reset, and known after it")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
