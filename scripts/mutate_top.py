#!/usr/bin/env python3
# ============================================================================
# mutate_top.py   Hand-chosen mutants of the top run through the bench
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = "designs/hme_top.json"
MAKEFILE = "tb/mutants/mutants.mk"
HEADER = ["name", "file", "original", "replacement"]
PROOF_HEADER = ["name", "target"]
FORMAL = "tb/formal/formal.mk"
TARGET = re.compile(r"^prove-equiv-[a-z0-9_-]+$")
NAME = re.compile(r"^[a-z][a-z0-9_]*$")

# The top's own modules. The bank's modules have the sign-off command's
# mutants, and the synchronizer, clock gate and reset wrappers are left out.
# The core reset's copies are logic of the top's own.
MUTABLE = {
    "rtl/hme_reset_fanout.v",
    "rtl/hme_sequencer.v",
    "rtl/hme_probe_xbar.v",
    "rtl/hme_probe_queue.v",
    "rtl/hme_result_slice.v",
    "rtl/hme_ring_node.v",
    "rtl/hme_ref_pipe.v",
    "rtl/hme_hash_gen.v",
    "rtl/hme_core_control.v",
    "rtl/hme_event_counter.v",
}


class CheckError(Exception):
    pass


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:16]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def bench_runs():
    design = json.loads((ROOT / DESIGN).read_text())
    runs = []
    for argument in design["bench"]["plusargs"]:
        if not argument.startswith("+test="):
            raise CheckError(f"{DESIGN}: bench argument {argument} is not a +test= run")
        runs.append(argument[len("+test="):])
    if not runs:
        raise CheckError(f"{DESIGN} lists no bench run")
    return runs, set(design["files"])


def read_table(path, design_files):
    mutants = []
    header_seen = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != HEADER:
                raise CheckError(f"{path}:{number}: header {' '.join(HEADER)} expected")
            header_seen = True
            continue
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: unparsed line, four tab-separated fields expected")
        name, file, original, replacement = fields
        if not NAME.match(name) or name in ("null", "original", "negative"):
            raise CheckError(f"{path}:{number}: bad mutant name {name}")
        if name in (mutant["name"] for mutant in mutants):
            raise CheckError(f"{path}:{number}: mutant {name} is listed twice")
        if file not in MUTABLE or file not in design_files:
            raise CheckError(f"{path}:{number}: {file} is not a top-level module that this check mutates")
        if not original or original == replacement:
            raise CheckError(f"{path}:{number}: the replacement must change the original text")
        mutants.append({"name": name, "file": file, "original": original, "replacement": replacement})
    if not mutants:
        raise CheckError(f"{path} holds no mutant")
    return mutants


# A survivor counts as equivalent only through a proof that the map names for
# it. The map may name only mutants of the table, each once.
def read_proofs(path, mutants):
    proofs = {}
    header_seen = False
    names = {mutant["name"] for mutant in mutants}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != PROOF_HEADER:
                raise CheckError(f"{path}:{number}: header {' '.join(PROOF_HEADER)} expected")
            header_seen = True
            continue
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: unparsed line, two tab-separated fields expected")
        name, target = fields
        if name not in names:
            raise CheckError(f"{path}:{number}: {name} is not a mutant of the table")
        if name in proofs:
            raise CheckError(f"{path}:{number}: mutant {name} is listed twice")
        if not TARGET.match(target):
            raise CheckError(f"{path}:{number}: bad proof target {target}")
        proofs[name] = target
    return proofs


# ----------------------------------------------------------------------------
# Copy of the RTL with one change
# ----------------------------------------------------------------------------
def mutated_text(text, mutant):
    count = text.count(mutant["original"])
    if count != 1:
        raise CheckError(f"the original text occurs {count} times in {mutant['file']}, once expected")
    return text.replace(mutant["original"], mutant["replacement"])


def make_copy(folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if mutant is None:
        return
    target = folder / mutant["file"]
    target.write_text(mutated_text(target.read_text(), mutant))


# One mutated file on standard output, for the proofs behind survivors
def print_mutant(table, name):
    _, design_files = bench_runs()
    for mutant in read_table(ROOT / table, design_files):
        if mutant["name"] == name:
            sys.stdout.write(mutated_text((ROOT / mutant["file"]).read_text(), mutant))
            return 0
    raise CheckError(f"{table} lists no mutant {name}")


# ----------------------------------------------------------------------------
# Sub-make
# ----------------------------------------------------------------------------
# Returns make's exit status, or None when it ran out of time. The sub-make
# is not a child of a calling make, so it gets none of its flags, and it runs
# in a session of its own so that a time-out ends it and every tool that it
# started, by group id.
def run_make(arguments, log, timeout):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["make", "--no-print-directory", *arguments]
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


# ----------------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------------
# A run kills the mutant only when the bench ends with its own BENCH FAIL
# line. The bench reports every fault that way and holds no assertion or
# $fatal, so a run without a verdict, one that passes but exits with an
# error, or one that runs out of time is a fault of the check.
def bench_run(folder, test, timeout):
    log = folder / f"{test}.log"
    failed = folder / f"{test}.log.failed"
    make_log = folder / f"{test}.make.log"
    for path in (log, failed, make_log):
        path.unlink(missing_ok=True)

    status = run_make(["-f", MAKEFILE, "mutant-run", f"MUTANT_DIR={folder}", f"MUTANT_TEST={test}"],
                      make_log, timeout)
    if status is None:
        return "error", f"no end within {timeout} s"

    source = log if log.exists() else failed if failed.exists() else None
    if source is None:
        return "error", f"no simulation log, see {make_log}"
    lines = source.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "killed", errors[0] if errors else verdicts[-1]
    if verdicts and all(line == "BENCH PASS" for line in verdicts):
        if status == 0:
            return "passed", ""
        return "error", f"BENCH PASS but the simulation failed, see {failed}"
    if verdicts:
        return "error", f"unparsed verdict: {verdicts[-1]}"
    return "error", f"the bench printed no verdict, see {source}"


def run_mutant(folder, mutant, runs, timeout):
    """First decisive run of one mutant: a kill or an error ends it."""
    try:
        make_copy(folder, mutant)
    except (CheckError, OSError) as error:
        return {"result": "ERROR", "run": "-", "detail": str(error)}
    for test in runs:
        outcome, detail = bench_run(folder, test, timeout)
        if outcome == "killed":
            return {"result": "KILLED", "run": test, "detail": detail}
        if outcome == "error":
            return {"result": "ERROR", "run": test, "detail": detail}
    return {"result": "SURVIVED", "run": "-", "detail": f"all {len(runs)} runs passed"}


# ----------------------------------------------------------------------------
# Equivalence proof of one survivor
# ----------------------------------------------------------------------------
# The target gets the mutant's name and builds its miter from the table, so a
# target for another module's mutant fails. Only exit 0 together with the
# solver's pass line, which the target prints last, proves the mutant
# equivalent.
def prove(folder, name, target, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "proof.log"
    start = time.time()
    status = run_make(["-f", FORMAL, target, f"PROOF_MUTANT={name}"], log, timeout)
    if status is None:
        return False, f"make {target}: no end within {timeout} s"
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    passed = any(line.endswith("DONE (PASS, rc=0)") for line in lines)
    if status == 0 and passed:
        return True, f"make {target} passed in {seconds:.0f} s"
    last = lines[-1].strip() if lines else "no output"
    return False, f"make {target}: exit {status}, {last[:80]}, see {log}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def write_report(out, lines, verdict):
    lines = lines + ["", verdict]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("MUTANTS PASS") else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tb/mutants/top_mutants.txt")
    parser.add_argument("--out", default="build/mutants-top")
    parser.add_argument("--null", action="store_true",
                        help="run the unmutated RTL as the only mutant, which must survive")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one bench run")
    parser.add_argument("--proofs", default="tb/mutants/top_proofs.txt",
                        help="map of mutant names to the make targets that prove them equivalent")
    parser.add_argument("--proof-timeout", type=int, default=600, help="seconds for one proof")
    parser.add_argument("--print-mutant", metavar="NAME",
                        help="write the mutated file of one mutant to standard output, and run nothing")
    args = parser.parse_args()

    if args.print_mutant:
        try:
            return print_mutant(args.table, args.print_mutant)
        except (CheckError, OSError, KeyError, ValueError) as error:
            sys.exit(f"mutate_top.py: {error}")

    os.chdir(ROOT)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)
    start = time.time()
    lines = ["Mutants of the top-level modules", ""]

    try:
        if shutil.which("make") is None:
            raise CheckError("make is not installed")
        runs, design_files = bench_runs()
        if args.null:
            mutants = [{"name": "null", "file": "-", "original": "", "replacement": ""}]
            lines.append("Table         none, the unmutated RTL runs as mutant null")
        else:
            mutants = read_table(ROOT / args.table, design_files)
            lines.append(f"Table         {args.table} (sha256 {digest(ROOT / args.table)})")
        proofs = {} if args.null else read_proofs(ROOT / args.proofs, mutants)
        if not args.null:
            lines.append(f"Proofs        {args.proofs} (sha256 {digest(ROOT / args.proofs)})")
        lines.append(f"Runs          {' '.join(runs)}")
        lines.append(f"Parallel      {args.jobs} mutants, {args.timeout} s for one run")
        lines.append("Killed        by the first run that ends with BENCH FAIL")
        lines.append("Equivalent    a survivor whose proof in the map passes")
    except (CheckError, OSError, KeyError, ValueError) as error:
        return write_report(out, lines, f"MUTANTS FAIL the check could not start: {error}")

    # Unmutated RTL, every run, so that a kill always means a changed result
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        original = out / "original"
        try:
            make_copy(original, None)
        except OSError as error:
            return write_report(out, lines, f"MUTANTS FAIL the RTL could not be copied: {error}")
        outcomes = list(pool.map(lambda test: (test, bench_run(original, test, args.timeout)), runs))
    broken = [f"{test}: {outcome} {detail}" for test, (outcome, detail) in outcomes if outcome != "passed"]
    if broken:
        lines += ["", "The unmutated RTL does not pass every run:"] + [f"  {line}" for line in broken]
        return write_report(out, lines, f"MUTANTS FAIL the unmutated RTL fails {len(broken)} of {len(runs)} runs")
    lines.append(f"Original RTL  passes all {len(runs)} runs")

    # Mutants, each in a folder of its own
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {mutant["name"]: pool.submit(run_mutant, out / mutant["name"],
                                               None if args.null else mutant, runs, args.timeout)
                   for mutant in mutants}
        results = {name: future.result() for name, future in futures.items()}

    # Proofs of the survivors, one at a time
    for name, target in proofs.items():
        if results[name]["result"] != "SURVIVED":
            continue
        proved, detail = prove(out / name, name, target, args.proof_timeout)
        if proved:
            results[name] = {"result": "PROVED", "run": "-", "detail": detail}
        else:
            results[name]["detail"] = f"not proved, {detail}"

    lines += ["", f"{'Mutant':<22}{'File':<26}{'Result':<10}{'Run':<13}Detail"]
    for mutant in mutants:
        result = results[mutant["name"]]
        lines.append(f"{mutant['name']:<22}{mutant['file']:<26}{result['result']:<10}{result['run']:<13}"
                     f"{result['detail'][:110]}")

    killed = sum(result["result"] == "KILLED" for result in results.values())
    proved = [name for name, result in results.items() if result["result"] == "PROVED"]
    survived = [name for name, result in results.items() if result["result"] == "SURVIVED"]
    errors = [name for name, result in results.items() if result["result"] == "ERROR"]
    lines += ["", f"Wall time     {time.time() - start:.0f} s"]
    for name in proved:
        lines.append(f"Equivalent    {name} by make {proofs[name]}")
    if survived:
        lines.append(f"Survivors     {' '.join(survived)}")
    if errors:
        lines.append(f"Not run       {' '.join(errors)}")

    total = len(mutants)
    counts = (f"{killed} of {total} killed, {len(proved)} proved equivalent, {len(survived)} survived, "
              f"{len(errors)} could not run")
    if killed + len(proved) == total:
        return write_report(out, lines, f"MUTANTS PASS {counts}")
    return write_report(out, lines, f"MUTANTS FAIL {counts}")


if __name__ == "__main__":
    sys.exit(main())
