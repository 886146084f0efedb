#!/usr/bin/env python3
# ============================================================================
# slice_mutant.py   Result slice with one pointer step mutated
# ============================================================================
import argparse
import re
import sys

STATES = ("state_idle", "state_beat", "state_taken", "state_both")
STEP = "pointer_step = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;"
STUCK = "pointer_step = (pointer == 2'd2) ? 2'd0 : (pointer + 2'd1) & {~stuck, 1'b1};"
CALLS = {
    "read": "read ? pointer_step(buffer_read_pointer)",
    "write": "write ? pointer_step(buffer_write_pointer)",
}


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"slice_mutant: '{old}' does not occur exactly once")
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("--state", choices=STATES, required=True)
parser.add_argument("--step", choices=sorted(CALLS), required=True)
parser.add_argument("source")
args = parser.parse_args()

text = open(args.source).read()
text = replace_once(text, "module hme_result_slice (", "module hme_result_slice_mutant (")

# Each step takes a flag that holds bit 1 of the sum at 0
text = replace_once(text, "input [1:0] pointer;", "input       stuck;\n        input [1:0] pointer;")
text = replace_once(text, STEP, STUCK)

# next_state marks the one state whose chosen step is mutated
text = replace_once(text, "input       taken;", "input       taken;\n        input       mutated;")
for step, call in CALLS.items():
    flag = "mutated" if step == args.step else "1'b0"
    text = replace_once(text, call, call.replace("pointer_step(", f"pointer_step({flag}, "))
for state in STATES:
    calls = list(re.finditer(rf"\b{state}\s+= next_state\(([^)]*)\);", text))
    if len(calls) != 1:
        sys.exit(f"slice_mutant: {state} is not formed exactly once")
    flag = "1'b1" if state == args.state else "1'b0"
    text = text[:calls[0].end(1)] + f", {flag}" + text[calls[0].end(1):]

sys.stdout.write(text)
