"""Design file of a functional metal-only change: design.json with the change's RTL and bench defines."""

import argparse
import filecmp
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("defines", nargs="+", metavar="NAME=VALUE")
parser.add_argument("--bench", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--rtl-of", metavar="DESIGN",
                    help="design file of the release, whose RTL files and clocks the change is judged on")
parser.add_argument("--bench-of", metavar="DESIGN",
                    help="design file of the patched source, whose bench (files, runs and data) judges the change")
parser.add_argument("--root", metavar="FOLDER",
                    help="root of the release's tree, which the design files name their paths from "
                         "(default: the folder of each design file)")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


# A derivative's design file lies in designs/ but names its files from the project's root
def tree_root(design_file):
    folder = arguments.root if arguments.root else os.path.dirname(os.path.abspath(design_file))
    return os.path.relpath(folder)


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
    root = tree_root(arguments.rtl_of)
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

bench_source = "the tree"
if arguments.bench_of:
    with open(arguments.bench_of) as handle:
        bench = json.load(handle)["bench"]
    root = tree_root(arguments.bench_of)
    for key in ("files", "inc"):
        paths = [os.path.normpath(os.path.join(root, path)) for path in bench.get(key) or []]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            sys.exit(f"eco design: {', '.join(missing)} not found")
        design["bench"][key] = paths
    # The bench opens its data by paths from the project's root, where the sign-off runs it, so the
    # data stays named from the root and must equal the patched source's. Where the runs name their
    # cases (+test=NAME), the case folders of those names are compared.
    tests = [word.partition("=")[2] for run in bench.get("plusargs") or [] for word in run.split()
             if word.startswith("+test=")]
    for folder in bench.get("data") or []:
        patched = os.path.join(root, folder)
        if not os.path.isdir(patched):
            sys.exit(f"eco design: the bench's data {patched} not found")
        cases = [os.path.join(patched, test) for test in tests if os.path.isdir(os.path.join(patched, test))]
        for directory, _, names in (walked for case in cases or [patched] for walked in os.walk(case)):
            for name in names:
                path = os.path.join(directory, name)
                ours = os.path.relpath(path, root)
                if not os.path.isfile(ours) or not filecmp.cmp(path, ours, shallow=False):
                    sys.exit(f"eco design: {path} differs from {ours}; the bench reads its data from the "
                             f"project's root")
    design["bench"]["data"] = bench.get("data")
    for key in ("top", "plusargs", "seconds", "timescale"):
        if key in bench:
            design["bench"][key] = bench[key]
    bench_source = root

defines = merged(design.get("defines"), arguments.defines)
design["defines"] = defines
bench_defines = merged(design["bench"].get("defines"), arguments.bench)
if bench_defines:
    design["bench"]["defines"] = bench_defines
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco design: {arguments.output} with the RTL and clocks of {rtl_source}, defines {', '.join(f'{k}={v}' for k, v in defines.items())}"
      f"; bench of {bench_source} with {len(design['bench']['plusargs'])} runs, bench defines "
      f"{', '.join(f'{k}={v}' for k, v in bench_defines.items()) or 'none'}")
