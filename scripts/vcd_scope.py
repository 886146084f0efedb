#!/usr/bin/env python3
# ============================================================================
# vcd_scope.py   Cut one instance's subtree out of a VCD dump
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", help="dump of the whole design")
    parser.add_argument("--scope", required=True, help="instance path, such as hme_tb.dut.u_bank0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = args.scope.split(".")
    stack = []
    codes = set()
    found = False

    with open(args.vcd) as source, open(args.out, "w") as out:

        # Header: the enclosing scopes and the subtree
        for line in source:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                out.write(line)
                break
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                if stack == wanted[:len(stack)] or stack[:len(wanted)] == wanted:
                    out.write(line)
                found = found or stack == wanted
                continue
            if words[:1] == ["$upscope"]:
                if stack == wanted[:len(stack)] or stack[:len(wanted)] == wanted:
                    out.write(line)
                stack.pop()
                continue
            if words[:1] == ["$var"]:
                if stack[:len(wanted)] == wanted:
                    codes.add(words[3])
                    out.write(line)
                continue
            if not stack:
                out.write(line)
        else:
            sys.exit(f"vcd_scope: {args.vcd} ends inside its header")
        if not found:
            sys.exit(f"vcd_scope: {args.vcd} has no scope {args.scope}")

        # Value changes of the subtree's codes, with every time mark
        for line in source:
            first = line[:1]
            if first in "01xzXZ":
                if line[1:].rstrip("\n") in codes:
                    out.write(line)
            elif first in "bBrR":
                if line.split()[1] in codes:
                    out.write(line)
            else:
                out.write(line)

    print(f"vcd_scope: {len(codes)} codes of {args.scope} written to {args.out}")


if __name__ == "__main__":
    main()
