"""Splice the wiring of the rerouted nets from the scratch DEF into a copy of the start DEF."""

import argparse
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
ENTRY = re.compile(r"^\s*- (\S+)")
VIA_AT = re.compile(r"\)\s+([^\s()*]+)\s*;?\s*$")


class SpliceError(Exception):
    pass


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] == "END" and words[1] in found:
            found[words[1]] = (found[words[1]][0], index)
        elif words and words[0] in SECTIONS and line.rstrip().endswith(";"):
            found[words[0]] = (index, None)
    return found


def entries(lines, span):
    """Entries of a DEF section by name: first and last line."""
    found = {}
    start, end = span
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise SpliceError(f"line {index + 1}: no entry starts here")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"line {first + 1}: entry {match.group(1)} does not end")
        found[match.group(1)] = (first, index)
        index += 1
    return found


def read(path):
    with open(path) as handle:
        lines = handle.readlines()
    spans = sections(lines)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in spans or spans[name][1] is None:
            raise SpliceError(f"{path}: no complete {name} section")
    return lines, spans


def block(lines, span):
    return lines[span[0] + 1:span[1]] if span else []


def blockages(lines, span):
    """Entries of a BLOCKAGES section in order, each as its lines and its words."""
    found = []
    if not span:
        return found
    index = span[0] + 1
    while index < span[1]:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= span[1]:
                raise SpliceError(f"line {first + 1}: blockage does not end")
        text = lines[first:index + 1]
        found.append((text, " ".join("".join(text).split())))
        index += 1
    return found


def keepout_words(line):
    """A line of the removed keep-outs, LAYER XMIN YMIN XMAX YMAX PIN, as the words of its DEF entry."""
    words = line.split()
    if len(words) != 6:
        raise SpliceError(f"cannot read the removed keep-out '{line.strip()}'")
    layer, x1, y1, x2, y2 = words[:5]
    return f"- LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;"


def main():
    parser = argparse.ArgumentParser(description="splice rerouted nets into a copy of a DEF")
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the rerouted nets, one a line")
    parser.add_argument("--keepouts", required=True, help="file of the keep-outs that the routing session took away")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        start, start_spans = read(arguments.start)
        scratch, scratch_spans = read(arguments.scratch)
        with open(arguments.nets) as handle:
            nets = [line.strip() for line in handle if line.strip()]
        if not nets:
            raise SpliceError(f"{arguments.nets} lists no net")

        # The routing session may change wires alone
        for name in ("COMPONENTS", "PINS"):
            if block(start, start_spans[name]) != block(scratch, scratch_spans[name]):
                raise SpliceError(f"{name} of the scratch DEF differ from the start")

        # The routing session takes away the keep-outs of the connected pins and no others
        with open(arguments.keepouts) as handle:
            removed = [keepout_words(line) for line in handle if line.strip() and not line.startswith("#")]
        start_blockages = blockages(start, start_spans.get("BLOCKAGES"))
        scratch_blockages = blockages(scratch, scratch_spans.get("BLOCKAGES"))
        kept = [words for _, words in start_blockages]
        for words in removed:
            if words not in kept:
                raise SpliceError(f"the removed keep-out '{words}' is not in the start DEF")
            kept.remove(words)
        if kept != [words for _, words in scratch_blockages]:
            raise SpliceError("the keep-outs of the scratch DEF are not those of the start less the removed ones")
        dropped = list(removed)
        blockages_kept = []
        for text, words in start_blockages:
            if words in dropped:
                dropped.remove(words)
            else:
                blockages_kept.append(text)

        start_nets = entries(start, start_spans["NETS"])
        scratch_nets = entries(scratch, scratch_spans["NETS"])
        start_vias = entries(start, start_spans["VIAS"]) if "VIAS" in start_spans else {}
        scratch_vias = entries(scratch, scratch_spans["VIAS"]) if "VIAS" in scratch_spans else {}

        replaced = {}
        added = []
        new_vias = []
        for net in nets:
            if net not in scratch_nets:
                raise SpliceError(f"net {net} is not among the regular nets of the scratch DEF")
            first, last = scratch_nets[net]
            text = scratch[first:last + 1]
            whole = "".join(text)
            pins = len(re.findall(r"\( \S+ \S+ \)", whole.split(" + ", 1)[0]))
            if pins > 1 and "+ ROUTED" not in whole:
                raise SpliceError(f"net {net} has {pins} pins but no wiring in the scratch DEF")
            for line in text:
                match = VIA_AT.search(line)
                if not match:
                    continue
                via = match.group(1)
                if via in scratch_vias:
                    body = scratch[scratch_vias[via][0]:scratch_vias[via][1] + 1]
                    if via in start_vias:
                        if start[start_vias[via][0]:start_vias[via][1] + 1] != body:
                            raise SpliceError(f"via {via} is defined differently in the two DEFs")
                    elif via not in new_vias:
                        new_vias.append(via)
            if net in start_nets:
                replaced[start_nets[net][0]] = (start_nets[net][1], text)
            else:
                added.append(text)

        # Copy of the start with the new entries
        output = []
        index = 0
        nets_start, nets_end = start_spans["NETS"]
        vias_end = start_spans["VIAS"][1] if "VIAS" in start_spans else None
        blockages_span = start_spans.get("BLOCKAGES")
        while index < len(start):
            line = start[index]
            if blockages_span and index == blockages_span[0]:
                if blockages_kept:
                    output.append(f"BLOCKAGES {len(blockages_kept)} ;\n")
                    for text in blockages_kept:
                        output.extend(text)
                    output.append(start[blockages_span[1]])
                index = blockages_span[1]
            elif index == nets_start:
                output.append(f"NETS {len(start_nets) + len(added)} ;\n")
            elif vias_end is not None and index == start_spans["VIAS"][0]:
                output.append(f"VIAS {len(start_vias) + len(new_vias)} ;\n")
            elif index == vias_end:
                for via in new_vias:
                    output.extend(scratch[scratch_vias[via][0]:scratch_vias[via][1] + 1])
                output.append(line)
            elif index == nets_end:
                for text in added:
                    output.extend(text)
                output.append(line)
            elif index in replaced:
                last, text = replaced[index]
                output.extend(text)
                index = last
            else:
                output.append(line)
            index += 1
        if new_vias and vias_end is None:
            raise SpliceError("the start DEF has no VIAS section for the new vias")
    except (SpliceError, OSError) as error:
        sys.exit(f"eco splice: {error}")

    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"eco splice: {len(replaced)} nets rewired, {len(added)} added, {len(new_vias)} vias added, "
          f"{len(start_nets) - len(replaced)} nets as released, {len(removed)} keep-outs taken away, "
          f"{len(blockages_kept)} kept")


if __name__ == "__main__":
    main()
