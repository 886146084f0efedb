#!/usr/bin/env python3
# ============================================================================
# gate_break.py   Netlist copy with one pin tied, for negative runs
# ============================================================================

import argparse
import pathlib
import re
import sys


def chain_instance(report, chain, index):
    for line in pathlib.Path(report).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"gate_break: unparsed line in {report}: {line}")
        if int(fields[0]) == chain and int(fields[1]) == index:
            return fields[4]
    sys.exit(f"gate_break: chain {chain} has no flop {index} in {report}")


def driver_instance(text, net):
    drivers = re.findall(r"\s\\?(\S+)\s+\([^;]*?\.Y\(" + re.escape(net) + r"\)\);", text)
    if len(drivers) != 1:
        sys.exit(f"gate_break: {len(drivers)} cells drive {net}, one expected")
    return drivers[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="instance name as the netlist spells it, unescaped")
    parser.add_argument("--chain-report", help="take the instance from this chain report")
    parser.add_argument("--driver-of", help="take the cell whose output Y drives this port or net")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--index", type=int)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="constant such as 1'b0 or 1'bx")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if args.chain_report:
        instance = chain_instance(args.chain_report, args.chain, args.index)
    elif args.driver_of:
        instance = driver_instance(text, args.driver_of)
    elif args.instance:
        instance = args.instance
    else:
        sys.exit("gate_break: give --instance, --driver-of, or --chain-report with --chain and --index")

    # An instance with brackets or dots is written escaped, ending in a space.
    name = "\\" + instance if re.search(r"[^A-Za-z0-9_]", instance) else instance
    found = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not found:
        sys.exit(f"gate_break: instance {instance} not found in {args.netlist}")
    start = found.end()
    end = text.find(");", start)
    pin = re.compile(r"\." + re.escape(args.pin) + r"\(([^()]*)\)")
    match = pin.search(text, start, end)
    if not match:
        sys.exit(f"gate_break: instance {instance} has no pin {args.pin}")

    broken = text[:match.start()] + f".{args.pin}({args.value})" + text[match.end():]
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.output).write_text(broken)
    print(f"gate_break: {instance} pin {args.pin} was {match.group(1)}, now {args.value}")


if __name__ == "__main__":
    main()
