#!/usr/bin/env python3
"""Power of the workload run per unit and per register bank, for the clock-gating work.

Reads the sign-off's power per instance, the routed netlist and the register need shares of
scripts/power_need.py. Clock buffers are shared among the units of the sinks below them, and
combinational cells go to the unit of the registers they feed. A bank is a register of the RTL
(the netlist name without its bit index); its need share is the share of its clock's cycles in
which it takes a new value.
"""
import argparse
import collections
import json
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?dfr")
GATE = "sg13g2_slgcp"


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\);", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)")
    for match in statement.finditer(body):
        master, name = match.group(1), match.group(2)
        if master in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(match.group(3)) if n.strip()}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit(f"power_table: no instances read from {path}")
    return instances


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def bank_of(name):
    bank = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", bank)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--need", required=True)
    parser.add_argument("--ports", nargs="+", default=["core_clk", "host_clk"])
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    power = {}
    cells = {}
    header = None
    for line in open(args.instances):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if fields[:2] != ["instance", "cell"] or fields[-1] != "total_w":
                sys.exit("power_table: unexpected header in the power table")
            continue
        if len(fields) != len(header):
            sys.exit(f"power_table: unparsed line {line[:80]!r}")
        power[fields[0]] = float(fields[-1])
        cells[fields[0]] = fields[1]
    total = sum(power.values())
    need = json.load(open(args.need))
    instances = read_netlist(args.netlist)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUTS or pin_name.startswith("A_DOUT") or pin_name.startswith("B_DOUT"):
                drivers[net] = name
            else:
                loads[net].append((name, pin_name))

    def kind(name):
        master = instances[name][0] if name in instances else cells.get(name, "")
        if FLOP.match(master):
            return "flop"
        if master.startswith(GATE):
            return "gate"
        if master.startswith("RM_"):
            return "macro"
        if name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("clknet"):
            return "clock"
        return "comb"

    # clock root and gating of every flop
    def clock_path(name, pin="CLK"):
        net = instances[name][1].get(pin)
        gated = False
        for _ in range(64):
            if net in args.ports:
                return net, gated
            driver = drivers.get(net)
            if driver is None:
                return None, gated
            master, pins = instances[driver]
            if master.startswith(GATE):
                gated = True
                net = pins["CLK"]
            else:
                inputs = [n for p, n in pins.items() if p not in OUTPUTS]
                if len(inputs) != 1:
                    return None, gated
                net = inputs[0]
        return None, gated

    # sinks below every clock buffer and gate, by unit
    below = {}

    def sinks(name):
        if name in below:
            return below[name]
        count = collections.Counter()
        master, pins = instances[name]
        for pin_name, net in pins.items():
            if pin_name not in OUTPUTS:
                continue
            for load, load_pin in loads[net]:
                k = kind(load)
                if k in ("clock", "gate") and load_pin in ("A", "CLK"):
                    count.update(sinks(load))
                elif k in ("flop", "macro", "gate") or load.endswith("_flop"):
                    count[unit_of(load) or "(spare)"] += 1
        below[name] = count
        return count

    # combinational cells to the unit of the registers that they feed
    comb_unit = {}

    def feeds(name, depth=0):
        if name in comb_unit:
            return comb_unit[name]
        comb_unit[name] = None
        count = collections.Counter()
        for pin_name, net in instances[name][1].items():
            if pin_name not in OUTPUTS:
                continue
            for load, _ in loads[net]:
                k = kind(load)
                if k in ("flop", "macro", "gate"):
                    count[unit_of(load) or "(spare)"] += 1
                elif k == "comb" and depth < 200:
                    unit = feeds(load, depth + 1)
                    if unit:
                        count[unit] += 1
        comb_unit[name] = count.most_common(1)[0][0] if count else None
        return comb_unit[name]

    sys.setrecursionlimit(100000)
    units = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: dict(flops=0, gated=0, power=0.0, clock=None))
    unmatched = 0
    for name, watts in power.items():
        if cells[name].startswith("sg13g2_fill") or cells[name].startswith("sg13g2_decap"):
            continue
        if name not in instances:
            if watts > 0:
                unmatched += 1
            continue
        k = kind(name)
        if k == "flop":
            unit = unit_of(name) or "(spare)"
            units[unit]["sequential"] += watts
            units[unit]["registers"] += 1
            clock, gated = clock_path(name)
            units[unit]["gated"] += gated
            if unit != "(spare)":
                bank = banks[bank_of(name)]
                bank["flops"] += 1
                bank["gated"] += gated
                bank["power"] += watts
                bank["clock"] = clock
        elif k == "macro":
            units[unit_of(name)]["macro"] += watts
        elif k in ("clock", "gate"):
            count = sinks(name)
            weight = sum(count.values())
            if weight == 0:
                units["(tree)"]["clock"] += watts
            for unit, n in count.items():
                units[unit]["clock"] += watts * n / weight
            if k == "gate":
                units[unit_of(name)]["gates"] += 1
        else:
            unit = feeds(name) or "(other)"
            units[unit]["combinational"] += watts
    if unmatched:
        sys.exit(f"power_table: {unmatched} powered instances are not in the netlist")

    edges = need["clock_edges"]
    registers = need["registers"]
    ungated_flops = sum(b["flops"] - b["gated"] for b in banks.values())
    leaf_clock = sum(u["clock"] for u in units.values())
    rows = []
    for name, bank in banks.items():
        if name not in registers or bank["clock"] not in edges:
            sys.exit(f"power_table: no need share for {name} (clock {bank['clock']})")
        share = registers[name][1] / edges[bank["clock"]]
        rows.append((name, bank, share))

    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Total {total * 1e3:.2f} mW. Generated by scripts/power_table.py (make power-table) from the sign-off's "
                 "power per instance and an RTL run of the workload. Do not edit.")
    lines.append("")
    columns = ["unit", "registers", "gated", "gates", "clock mW", "sequential mW", "combinational mW",
               "macro mW", "total mW"]
    table = []
    for unit in sorted(units, key=lambda u: -sum(units[u][k] for k in
                                                   ("clock", "sequential", "combinational", "macro"))):
        u = units[unit]
        whole = u["clock"] + u["sequential"] + u["combinational"] + u["macro"]
        table.append([unit, str(u["registers"]), str(u["gated"]), str(u["gates"]), f"{u['clock'] * 1e3:.2f}",
                      f"{u['sequential'] * 1e3:.2f}", f"{u['combinational'] * 1e3:.2f}",
                      f"{u['macro'] * 1e3:.2f}", f"{whole * 1e3:.2f}"])
    lines += rst_table(columns, table)
    lines.append("")
    lines.append("Register banks of eight or more flops, by power; need is the share of the clock's "
                 "cycles in which the bank takes a new value.")
    lines.append("")
    table = []
    for name, bank, share in sorted(rows, key=lambda r: -r[1]["power"]):
        if bank["flops"] < 8:
            continue
        table.append([name, bank["clock"], str(bank["flops"]), str(bank["gated"]),
                      f"{bank['power'] * 1e3:.3f}", f"{share:.3f}"])
    lines += rst_table(["bank", "clock", "flops", "gated", "power mW", "need"], table)
    for name, ring in need.get("occupancy", {}).items():
        lines.append("")
        lines.append(f"{name}: in use in {ring['busy_share']:.3f} of the cycles, "
                     f"{ring['mean_entries_used']:.2f} of {ring['entries']} entries in use on average.")
    open(args.output, "w").write("\n".join(lines) + "\n")
    if args.json:
        json.dump({"total_w": total, "units": {u: dict(v) for u, v in units.items()},
                   "banks": {n: dict(b, need=s) for n, b, s in rows}}, open(args.json, "w"), indent=1)
    print(f"power_table: {total * 1e3:.2f} mW, {len(rows)} banks, {ungated_flops} flops not behind a gate, "
          f"clock {leaf_clock * 1e3:.2f} mW")


def rst_table(columns, rows):
    widths = [max(len(c), *(len(r[i]) for r in rows)) if rows else len(c) for i, c in enumerate(columns)]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(), rule]
    out += [" ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip() for r in rows]
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
