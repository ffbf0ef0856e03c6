"""Design file of a functional metal-only change: design.json with the change's RTL and bench defines."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("defines", nargs="+", metavar="NAME=VALUE")
parser.add_argument("--bench", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


def merged(old, items):
    result = dict(old or {})
    for item in items:
        name, equals, value = item.partition("=")
        if not equals or not name or not value:
            sys.exit(f"eco design: '{item}' is not NAME=VALUE")
        result[name] = value
    return result


with open(arguments.design) as handle:
    design = json.load(handle)
defines = merged(design.get("defines"), arguments.defines)
design["defines"] = defines
bench_defines = merged(design["bench"].get("defines"), arguments.bench)
if bench_defines:
    design["bench"]["defines"] = bench_defines
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {arguments.output} with defines {', '.join(f'{k}={v}' for k, v in defines.items())}"
      f"; bench defines {', '.join(f'{k}={v}' for k, v in bench_defines.items()) or 'none'}")
