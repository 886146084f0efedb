#!/usr/bin/env python3
# ============================================================================
# scan_report.py   Scan shift results against the chain reports
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

from gate_common import CheckError, ELAPSED_LINE, digest

MIN_COMPARED = 1000

CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+|none) inverting (yes|no|none) "
                        r"compared (\d+) mismatches (\d+)$")
LEVEL_LINE = re.compile(r"^SCAN level (\S+) cycles (\d+) chains (\d+)$")
TOP_HEADER = re.compile(r"^#\s+(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)$")


def yes_no(flag):
    return "none" if flag is None else "yes" if flag else "no"


def flop_rows(path):
    """Flops of each chain in a chain report, and its comment lines."""
    counts = collections.Counter()
    comments = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("#"):
            comments.append(line)
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"unparsed line in {path}: {line}")
        counts[int(fields[0])] += 1
    return counts, comments


def bank_expected(path):
    counts, comments = flop_rows(path)
    if not any("Every stage inverts" in line for line in comments):
        raise CheckError(f"{path} does not state the polarity of a stage")
    if sorted(counts) != [0, 1]:
        raise CheckError(f"{path} lists chains {sorted(counts)}, the bank has 0 and 1")
    return {chain: (length, length % 2 == 1, f"{length} bank flops")
            for chain, length in counts.items()}


def top_expected(path, bank_path):
    counts, comments = flop_rows(path)
    bank_counts, _ = flop_rows(bank_path)
    if not any("Every stage inverts" in line for line in comments):
        raise CheckError(f"{path} does not state the polarity of a stage")
    expected = {}
    for line in comments:
        match = TOP_HEADER.match(line)
        if not match:
            continue
        chain, bank_chain, bank, top, total, inverting = match.groups()
        chain, bank, top, total = int(chain), int(bank), int(top), int(total)
        if bank + top != total:
            raise CheckError(f"{path}: chain {chain} adds up to {bank + top}, not {total}")
        if counts[chain] != top:
            raise CheckError(f"{path}: chain {chain} lists {counts[chain]} top flops, header {top}")
        if bank_chain != "-":
            bank_index = int(re.search(r"\[(\d+)\]$", bank_chain).group(1))
            if bank_counts[bank_index] != bank:
                raise CheckError(f"{path}: chain {chain} takes {bank} bank flops, "
                                 f"the bank report lists {bank_counts[bank_index]}")
        if (inverting == "yes") != (total % 2 == 1):
            raise CheckError(f"{path}: chain {chain} of {total} stages marked inverting {inverting}")
        expected[chain] = (total, inverting == "yes", f"{bank} bank + {top} top")
    if sorted(expected) != list(range(17)):
        raise CheckError(f"{path} lists chains {sorted(expected)}, the top has 0 to 16")
    return expected


def simulated(path):
    measured = {}
    level = None
    elapsed = None
    done = False
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("CHAIN"):
            match = CHAIN_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {path}: {line}")
            chain, length, inverting, compared, mismatches = match.groups()
            measured[int(chain)] = (None if length == "none" else int(length),
                                    None if inverting == "none" else inverting == "yes",
                                    int(compared), int(mismatches))
        elif line.startswith("SCAN level"):
            match = LEVEL_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {path}: {line}")
            level = match.groups()
        elif line == "SCAN done":
            done = True
        elif ELAPSED_LINE.match(line):
            elapsed = int(ELAPSED_LINE.match(line).group(1))
        elif re.search(r"\berror\b|\bfatal\b", line, re.IGNORECASE):
            raise CheckError(f"simulator reported: {line}")
    if not done or level is None:
        raise CheckError(f"{path} has no complete result, the simulation did not finish")
    return level, measured, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["hme_bank", "hme_top"], required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bank-chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flip-parity", type=int, action="append", default=[],
                        help="expect the wrong polarity on this chain (negative run)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Scan shift simulation of {args.level}", "",
             f"Netlist       {args.netlist} (sha256 {digest(args.netlist)})",
             f"Chain report  {args.chains}"]
    if args.bank_chains:
        lines.append(f"Bank report   {args.bank_chains}")
    failures = []
    try:
        if args.level == "hme_bank":
            expected = bank_expected(args.chains)
        else:
            if not args.bank_chains:
                raise CheckError("the top needs the bank's chain report")
            expected = top_expected(args.chains, args.bank_chains)
        for chain in args.flip_parity:
            length, inverting, makeup = expected[chain]
            expected[chain] = (length, not inverting, makeup)
            lines.append(f"Negative run  chain {chain} expected with the wrong polarity")
        (level, cycles, count), measured, elapsed = simulated(args.log)
        if level != args.level or int(count) != len(expected):
            raise CheckError(f"log is of {level} with {count} chains")
        lines += [f"Shift cycles  {cycles} at 5.0 ns, scan_en = 1, test_mode = 1",
                  f"Run time      {elapsed if elapsed is not None else 'not recorded'} s", "",
                  f"{'chain':>5} {'makeup':<22} {'report':>7} {'measured':>8} "
                  f"{'inv exp':>7} {'inv sim':>7} {'compared':>8} {'errors':>6}  result"]
        for chain in sorted(expected):
            length, inverting, makeup = expected[chain]
            if chain not in measured:
                failures.append(f"chain {chain} missing from the simulation")
                continue
            got_length, got_inverting, compared, mismatches = measured[chain]
            problems = []
            if got_length != length:
                problems.append(f"length {got_length}, report {length}")
            if got_inverting != inverting:
                problems.append(f"inverting {yes_no(got_inverting)}, report {yes_no(inverting)}")
            if compared < MIN_COMPARED:
                problems.append(f"only {compared} bits compared")
            if mismatches:
                problems.append(f"{mismatches} bits wrong")
            failures += [f"chain {chain}: {problem}" for problem in problems]
            lines.append(f"{chain:>5} {makeup:<22} {length:>7} {str(got_length):>8} "
                         f"{yes_no(inverting):>7} {yes_no(got_inverting):>7} "
                         f"{compared:>8} {mismatches:>6}  {'FAIL' if problems else 'pass'}")
        extra = sorted(set(measured) - set(expected))
        failures += [f"chain {chain} simulated but not in the report" for chain in extra]
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"  {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} scan_shift_simulation {args.level}: "
                 f"{len(failures)} fault{'' if len(failures) == 1 else 's'}" if failures else
                 f"{verdict} scan_shift_simulation {args.level}: every chain whole")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
