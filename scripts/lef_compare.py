"""Abstracts of two products that take the same place in a chip: outline, pins and blockages must agree.

The macro names differ by product, and the antenna figures of a pin follow each product's own routing,
so neither is compared.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract LEF of the main product")
parser.add_argument("other", help="abstract LEF of the product that takes its place")
parser.add_argument("--show", type=int, default=20, help="differences printed, at most")
args = parser.parse_args()


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_compare: FAIL, {error}")
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"lef_compare: FAIL, {path} holds {len(macros)} macros, one is expected")
    name, body = macros[0]
    abstract = {"name": name, "pins": {}, "obs": []}
    for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.M)
        value = found.group(1) if found else None
        if key == "FOREIGN" and value:
            value = value.split(None, 1)[1] if " " in value else ""
        abstract[key] = value
    if abstract["SIZE"] is None:
        sys.exit(f"lef_compare: FAIL, {path} gives no SIZE of {name}")

    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        abstract["pins"][pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes(pin_body)),
        }
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        abstract["obs"] = sorted(shapes(obs.group(1)))
    if not abstract["pins"]:
        sys.exit(f"lef_compare: FAIL, {path} gives no pins of {name}")
    return abstract


def shapes(text):
    """(layer, rectangle) of every RECT, in the layer named last before it"""
    layer = None
    found = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return found


def rect_text(shape):
    layer, rect = shape
    return f"{layer} ({' '.join(f'{value:g}' for value in rect)})"


reference = read_abstract(args.reference)
other = read_abstract(args.other)
differences = []

for key, label in (("CLASS", "class"), ("SIZE", "outline"), ("ORIGIN", "origin"), ("SYMMETRY", "symmetry"),
                   ("FOREIGN", "foreign origin")):
    if reference[key] != other[key]:
        differences.append(f"{label}: {reference[key]} against {other[key]}")

for pin in sorted(set(reference["pins"]) - set(other["pins"])):
    differences.append(f"pin {pin} is missing from {other['name']}")
for pin in sorted(set(other["pins"]) - set(reference["pins"])):
    differences.append(f"pin {pin} of {other['name']} is not in {reference['name']}")
for pin in sorted(set(reference["pins"]) & set(other["pins"])):
    mine = reference["pins"][pin]
    theirs = other["pins"][pin]
    for key in ("direction", "use"):
        if mine[key] != theirs[key]:
            differences.append(f"pin {pin}: {key} {mine[key]} against {theirs[key]}")
    if mine["shapes"] != theirs["shapes"]:
        gone = [shape for shape in mine["shapes"] if shape not in theirs["shapes"]]
        new = [shape for shape in theirs["shapes"] if shape not in mine["shapes"]]
        differences.append(f"pin {pin}: {', '.join(map(rect_text, gone)) or 'nothing'} against "
                           f"{', '.join(map(rect_text, new)) or 'nothing'}")
if reference["obs"] != other["obs"]:
    gone = [shape for shape in reference["obs"] if shape not in other["obs"]]
    new = [shape for shape in other["obs"] if shape not in reference["obs"]]
    differences.append(f"blockages: {', '.join(map(rect_text, gone)) or 'nothing'} against "
                       f"{', '.join(map(rect_text, new)) or 'nothing'}")

pin_shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
summary = (f"{reference['name']} ({args.reference}) and {other['name']} ({args.other}): outline {reference['SIZE']}, "
           f"{len(reference['pins'])} pins with {pin_shapes} shapes, {len(reference['obs'])} blockages")
for line in differences[:args.show]:
    print(f"lef_compare: {line}")
if len(differences) > args.show:
    print(f"lef_compare: {len(differences) - args.show} more differences")
if differences:
    print(f"lef_compare: FAIL, {len(differences)} differences between {summary}")
    sys.exit(1)
print(f"lef_compare: PASS, {summary}")
