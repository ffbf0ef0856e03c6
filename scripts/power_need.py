#!/usr/bin/env python3
"""Share of cycles in which each register of the design takes a new value, from a VCD of an RTL run.

Writes JSON: clock edges counted per clock, and for each register (path below the design
instance) its width and the number of clock steps in which it changed. Optional ring
occupancy: for a register made of equal entries with a stage field, the cycles in which any
entry is in use and the mean number of entries in use.
"""
import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--bench", required=True, help="testbench scope")
    parser.add_argument("--design", required=True, help="design instance in the bench")
    parser.add_argument("--clock", action="append", required=True, help="clock name in the bench")
    parser.add_argument("--occupancy", action="append", default=[],
                        help="REGISTER:ENTRY_WIDTH:STAGE_LSB:STAGE_WIDTH:ENTRIES:CLOCK")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ids = collections.defaultdict(list)
    clock_ids = {}
    occupancy = {}
    for spec in args.occupancy:
        name, width, lsb, bits, entries, clock = spec.split(":")
        occupancy[name] = dict(width=int(width), lsb=int(lsb), bits=int(bits), entries=int(entries),
                               clock=clock, id=None, value=0, busy=0, used=0)
    scope = []
    vcd = open(args.vcd, "rb")
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == b"$scope":
            scope.append(words[2].decode())
        elif words[0] == b"$upscope":
            scope.pop()
        elif words[0] == b"$var":
            name = words[4].decode()
            if scope == [args.bench] and name in args.clock:
                clock_ids[words[3]] = name
            elif scope[:2] == [args.bench, args.design] and words[1] in (b"reg", b"logic"):
                path = ".".join(scope[2:] + [name])
                ids[words[3]].append((path, int(words[2])))
                if path in occupancy:
                    occupancy[path]["id"] = words[3]
        elif words[0] == b"$enddefinitions":
            break
    else:
        sys.exit("power_need: no end of definitions in the VCD")
    missing = [c for c in args.clock if c not in clock_ids.values()]
    if missing or not ids:
        sys.exit(f"power_need: clock {missing} or registers of {args.design} not found in the VCD")
    for name, ring in occupancy.items():
        if ring["id"] is None:
            sys.exit(f"power_need: no register {name} in the VCD")
    ring_ids = {ring["id"]: ring for ring in occupancy.values()}

    edges = collections.Counter()
    changes = collections.Counter()
    last = {}
    last_time = {}
    now = 0
    for line in vcd:
        kind = line[:1]
        if kind == b"#":
            now = int(line[1:])
            continue
        if kind in b"01xzXZ":
            value, ident = line[:1], line[1:].strip()
        elif kind in b"bB":
            value, ident = line[1:].split()
        elif kind in b"rR$" or not line.strip():
            continue
        else:
            sys.exit(f"power_need: unparsed VCD line {line[:60]!r}")
        if ident in clock_ids:
            if value == b"1":
                clock = clock_ids[ident]
                edges[clock] += 1
                for ring in occupancy.values():
                    if ring["clock"] == clock:
                        mask = (1 << ring["bits"]) - 1
                        used = sum(1 for entry in range(ring["entries"])
                                   if (ring["value"] >> (ring["width"] * entry + ring["lsb"])) & mask)
                        ring["used"] += used
                        ring["busy"] += used > 0
            continue
        if ident not in ids:
            continue
        if ident in ring_ids:
            ring_ids[ident]["value"] = int(value.replace(b"x", b"0").replace(b"z", b"0"), 2)
        if last.get(ident) != value:
            if ident in last and last_time[ident] != now:
                changes[ident] += 1
            last[ident] = value
            last_time[ident] = now

    result = {"clock_edges": dict(edges), "registers": {}, "occupancy": {}}
    for ident, names in ids.items():
        for path, width in names:
            result["registers"][path] = [width, changes[ident]]
    for name, ring in occupancy.items():
        cycles = edges[ring["clock"]]
        result["occupancy"][name] = {"busy_share": ring["busy"] / cycles,
                                     "mean_entries_used": ring["used"] / cycles,
                                     "entries": ring["entries"]}
    json.dump(result, open(args.output, "w"), indent=1, sort_keys=True)
    print(f"power_need: {len(result['registers'])} registers, clock edges {dict(edges)}")


if __name__ == "__main__":
    main()
