#!/usr/bin/env python3
# ============================================================================
# spef_match.py   Parasitics checked against the netlist they annotate
# ============================================================================
"""Check that a SPEF file was extracted from exactly this netlist.

Usage: spef_match.py NETLIST SPEF

The SPEF's design must be the netlist's module, every net of the SPEF a net
of the module, every pin of its connections an instance pin of the named
cell on that net, and every net of the module with a driver and a load a
net of the SPEF. Prints one line per check and 'N passed, N failed' last,
and exits 1 on any failure or on a file that cannot be read.
"""

import re
import sys

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*$")
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|\\\S+\s|[^()\s]*)\s*(?:\[(\d+)\])?\s*\)")
BIT = re.compile(r"(\\\S+\s|[^,\s]+)\s*(?:\[(\d+)\])?")


def verilog_name(text):
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one expected")
    name, _, body = modules[0]
    ports = {}
    nets = set()
    instances = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, base = declaration.groups()
            base = verilog_name(base)
            bits = [base] if high is None else [
                f"{base}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for bit in bits:
                nets.add(bit)
                if kind != "wire":
                    ports[bit] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("assign", "module"):
            raise ValueError(f"{path}: statement not understood: {statement.strip()[:80]}")
        cell, inst, pins = instance.groups()
        connections = {}
        for pin, net, bit in CONNECTION.findall(pins):
            pin = verilog_name(pin)
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first
                bits = BIT.findall(net[1:-1])
                for index, (bit_net, select) in enumerate(bits):
                    bit_net = verilog_name(bit_net.strip())
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = f"{bit_net}[{select}]" if select else bit_net
                continue
            net = verilog_name(net.strip())
            if not net:
                continue
            connections[pin] = f"{net}[{bit}]" if bit else net
        instances[verilog_name(inst)] = (cell, connections)
    return name, ports, nets, instances


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef(path):
    design = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN":
                design = line.split('"')[1] if '"' in line else words[1]
            elif key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif key == "*D_NET":
                net = unescape(names.get(words[1], words[1]))
                if net in nets:
                    raise ValueError(f"{path}: net {net} appears twice")
                nets[net] = []
                section = None
            elif key == "*CONN":
                section = "connections"
            elif key in ("*CAP", "*RES", "*INDUC"):
                section = None
            elif key == "*END":
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "connections" and key in ("*I", "*P"):
                if net is None or len(words) < 3:
                    raise ValueError(f"{path}: connection outside a net: {line.strip()}")
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if key == "*I":
                    instance, _, pin = words[1].rpartition(":")
                    nets[net].append(("pin", unescape(names.get(instance, instance)), unescape(pin), cell))
                else:
                    nets[net].append(("port", unescape(names.get(words[1], words[1])), None, None))
    if design is None:
        raise ValueError(f"{path}: no *DESIGN line")
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return design, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def compare(netlist_path, spef_path):
    module, ports, declared, instances = read_netlist(netlist_path)
    design, spef_nets = read_spef(spef_path)
    check("design", design == module, f"SPEF design {design}, netlist module {module}")

    pins_on = {}
    for inst, (cell, connections) in instances.items():
        for pin, net in connections.items():
            pins_on.setdefault(net, set()).add((inst, pin))
    netlist_nets = declared | set(pins_on)

    unknown = [net for net in spef_nets if net not in netlist_nets]
    check("spef_nets_in_netlist", not unknown,
          f"{len(spef_nets) - len(unknown)} of {len(spef_nets)} SPEF nets found {unknown[:3]}")

    wrong = []
    for net, connections in spef_nets.items():
        for kind, name, pin, cell in connections:
            if kind == "port":
                good = name in ports and name == net
            else:
                entry = instances.get(name)
                good = (entry is not None and (cell is None or entry[0] == cell)
                        and entry[1].get(pin) == net)
            if not good:
                wrong.append(f"{net}:{name}" + (f"/{pin}" if pin else ""))
    total = sum(len(connections) for connections in spef_nets.values())
    check("spef_connections", not wrong,
          f"{total - len(wrong)} of {total} SPEF connections match the netlist {wrong[:3]}")

    routed = [net for net in netlist_nets if len(pins_on.get(net, ())) + (net in ports) >= 2]
    missing = [net for net in routed if net not in spef_nets]
    check("netlist_nets_in_spef", not missing,
          f"{len(routed) - len(missing)} of {len(routed)} connected netlist nets in the SPEF {missing[:3]}")


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        compare(argv[1], argv[2])
    except (OSError, ValueError, IndexError) as error:
        check("read", False, f"{type(error).__name__}: {error}")
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
