#!/usr/bin/env python3
# ============================================================================
# port_rows.py   Result port drivers and the power of the spine's lowest rows
# ============================================================================
"""Reads the top's final DEF and, when given, the per-instance power table
of a sign-off run (power/instances.tsv), and reports for one result lane

  - the cells that drive its ports, by master and by row, and the rows of
    the cells that drive those (the pre-drivers);
  - the power of the cells in the spine's lowest rows in windows along x.

The lane's bits follow the floorplan (Architecture, section 3): lane b holds
bits [b x W/8 +: W/8] of each result bus of width W.

    port_rows.py --def DEF [--power TSV] [--lane 6] [--rows 4]
                 [--x0 340 --x1 380 --step 5]

Every COMPONENTS and NETS line must parse; an unknown instance in the power
table, a lane without ports or a missing section stops the script.
"""

import argparse
import collections
import re
import sys

BUSES = {"result_mv_x": 320, "result_mv_y": 320, "result_cost": 352}
LANES = 8


def fail(message):
    sys.exit("port_rows: " + message)


def read_def(path):
    """Placements {inst: (master, x, y)}, the row pitch and lowest row in
    um, and nets {net: [(inst or PIN, pin)]}."""
    units = None
    places = {}
    nets = {}
    rows = []
    section = None
    current = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("ROW "):
                    fields = text.split()
                    rows.append(int(fields[4]))
                elif re.match(r"COMPONENTS \d+ ;", text):
                    section = "components"
                elif re.match(r"NETS \d+ ;", text):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                pending += " " + text
                if not pending.rstrip().endswith(";"):
                    continue
                item, pending = pending.strip(), ""
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
                if not match:
                    fail("unparsed component: " + item[:120])
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (master, int(x), int(y))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = []
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    fail("net connection outside a net: " + text[:120])
                if "+ ROUTED" in text or text.startswith(("+", "NEW")):
                    continue
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    nets[current].append((inst.replace("\\", ""), pin))
    if units is None or not places or not nets or not rows:
        fail("DEF without units, components, nets or rows: " + path)
    return places, nets, units, rows


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail("power table without instance, cell and total_w columns: " + path)
        total = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("unparsed power line: " + line[:120])
            power[fields[0].replace("\\", "")] = float(fields[total])
    return power


def lane_of(port):
    match = re.match(r"(result_\w+)\[(\d+)\]$", port)
    if not match or match.group(1) not in BUSES:
        return None
    return int(match.group(2)) // (BUSES[match.group(1)] // LANES)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power")
    parser.add_argument("--lane", type=int, default=6)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--x0", type=float, default=340.0)
    parser.add_argument("--x1", type=float, default=380.0)
    parser.add_argument("--step", type=float, default=5.0)
    args = parser.parse_args()

    places, nets, units, rows = read_def(args.def_file)
    row_pitch = min(b - a for a, b in zip(sorted(set(rows)), sorted(set(rows))[1:]))
    low = min(rows)
    pins_of = collections.defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst != "PIN":
                pins_of[inst].append((pin, net))

    def row(inst):
        return (places[inst][2] - low) // row_pitch

    def driver(net, exclude=None):
        # The one instance output on the net: ASAP7 outputs are Y, QN, Q, CON, SN, GCLK.
        found = [i for i, p in nets.get(net, []) if i != "PIN" and i != exclude
                 and p in ("Y", "QN", "Q", "CON", "SN", "GCLK")]
        return found[0] if found else None

    drivers = []
    for net, conns in nets.items():
        ports = [p for i, p in conns if i == "PIN" and lane_of(p) == args.lane]
        if ports:
            inst = driver(net)
            if inst is None:
                fail("port net without a driver: " + net)
            inputs = [n for p, n in pins_of[inst] if p in ("A", "D")]
            pre = driver(inputs[0], inst) if inputs else None
            drivers.append((ports[0], inst, pre))
    if not drivers:
        fail("no port of lane %d in %s" % (args.lane, args.def_file))

    print("lane %d: %d ports" % (args.lane, len(drivers)))
    masters = collections.Counter(places[d][0] for _, d, _ in drivers)
    print("drivers by master: " + ", ".join("%s %d" % m for m in masters.most_common()))
    by_row = collections.Counter(min(row(d), args.rows) for _, d, _ in drivers)
    print("drivers by row (%d = that row or above): %s" % (args.rows, " ".join(
        "%d:%d" % (r, by_row[r]) for r in range(args.rows + 1))))
    pres = [p for _, _, p in drivers if p is not None]
    low_pres = sum(1 for p in pres if row(p) < args.rows)
    print("pre-drivers in the lowest %d rows: %d of %d" % (args.rows, low_pres, len(pres)))

    if args.power:
        power = read_power(args.power)
        unknown = [n for n in power if n not in places]
        if unknown:
            fail("%d instances of the power table are not in the DEF, e.g. %s" % (len(unknown), unknown[0]))
        bins = collections.Counter()
        span = int(round((args.x1 - args.x0) / args.step))
        for inst, (master, x, y) in places.items():
            xu = x / units
            if (y - low) // row_pitch < args.rows and args.x0 <= xu < args.x1:
                bins[int((xu - args.x0) // args.step)] += power.get(inst, 0.0)
        print("power in the lowest %d rows, uW per %.1f um from x = %.1f: %s; total %.1f uW" % (
            args.rows, args.step, args.x0, " ".join("%.0f" % (bins[b] * 1e6) for b in range(span)),
            sum(bins.values()) * 1e6))


if __name__ == "__main__":
    main()
