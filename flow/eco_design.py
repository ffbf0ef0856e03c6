"""Design file of a functional metal-only change: design.json with the change's RTL and bench defines."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("defines", nargs="+", metavar="NAME=VALUE")
parser.add_argument("--bench", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--rtl-of", metavar="DESIGN",
                    help="design file of the release, whose RTL files and clocks the change is judged on")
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
# RTL of the release, named from the project's root
rtl_source = "the tree"
if arguments.rtl_of:
    with open(arguments.rtl_of) as handle:
        release = json.load(handle)
    root = os.path.relpath(os.path.dirname(os.path.abspath(arguments.rtl_of)))
    for key in ("files", "inc"):
        paths = [os.path.normpath(os.path.join(root, path)) for path in release.get(key, [])]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            sys.exit(f"eco design: {', '.join(missing)} not found")
        design[key] = paths
    if not design["files"]:
        sys.exit(f"eco design: {arguments.rtl_of} names no RTL file")
    # The bench runs at the release's own period, which a later release may have changed.
    design["clocks"] = release["clocks"]
    rtl_source = root

defines = merged(design.get("defines"), arguments.defines)
design["defines"] = defines
bench_defines = merged(design["bench"].get("defines"), arguments.bench)
if bench_defines:
    design["bench"]["defines"] = bench_defines
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {arguments.output} with the RTL and clocks of {rtl_source}, defines {', '.join(f'{k}={v}' for k, v in defines.items())}"
      f"; bench defines {', '.join(f'{k}={v}' for k, v in bench_defines.items()) or 'none'}")
