#!/usr/bin/env python3
# ============================================================================
# seed_report.py   Verdicts of the bench runs at further seeds
# ============================================================================

import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^Test (\S+), seed (\d+), core period")


def verdict(path):
    log = pathlib.Path(path)
    failed = log.with_name(log.name + ".failed")
    if log.exists():
        text = log.read_text(errors="replace")
    elif failed.exists():
        text = failed.read_text(errors="replace")
    else:
        return "MISSING", "no log"
    header = next((match for match in map(HEADER.match, text.splitlines()) if match), None)
    if header is None:
        return "FAIL", "no test header"
    if not log.exists():
        return "FAIL", "simulator failed, see " + failed.name
    lines = text.splitlines()
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", next(line for line in lines if line.startswith("BENCH FAIL"))
    if "BENCH PASS" not in lines:
        return "FAIL", "no bench verdict"
    elapsed = next((line for line in reversed(lines) if line.startswith("elapsed ")), "")
    return "PASS", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    rows = []
    for path in arguments.logs:
        name = pathlib.Path(path).name
        match = re.match(r"^(\w+)\.(\d+)\.log$", name)
        if not match:
            print(f"{path}: log name TEST.SEED.log expected", file=sys.stderr)
            return 1
        status, note = verdict(path)
        rows.append((match.group(1), int(match.group(2)), status, note))

    passed = sum(status == "PASS" for _, _, status, _ in rows)
    lines = [f"{test:<12} seed {seed:<3} {status:<8} {note}" for test, seed, status, note in rows]
    word = "PASS" if passed == len(rows) else "FAIL"
    lines.append(f"SEEDS {word} {passed} of {len(rows)} runs passed")
    text = "\n".join(lines) + "\n"
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)
    print(text, end="")
    return 0 if word == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
