"""Design file of a functional metal-only change: design.json with the change's RTL defines."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("defines", nargs="+", metavar="NAME=VALUE")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)
defines = dict(design.get("defines", {}))
for item in arguments.defines:
    name, equals, value = item.partition("=")
    if not equals or not name or not value:
        sys.exit(f"eco design: '{item}' is not NAME=VALUE")
    defines[name] = value
design["defines"] = defines
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {arguments.output} with defines {', '.join(f'{k}={v}' for k, v in defines.items())}")
