"""Write the release record: commit, thread count, versions and the digests of the released layout."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import tomllib

LAYOUT_FILES = ("final.def", "final.gds")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def kit_digest(paths):
    digest = hashlib.sha256()
    for path in sorted(paths):
        digest.update(f"{os.path.basename(path)} {sha256(path)}\n".encode())
    return digest.hexdigest()


def in_commit(commit, path):
    return subprocess.run(["git", "cat-file", "-e", f"{commit}:{path}"], capture_output=True).returncode == 0


def quoted(value):
    return json.dumps(value, ensure_ascii=False)


def defines(items, kind):
    for item in items:
        name, equals, value = item.partition("=")
        if not name or not equals or not value:
            sys.exit(f"release record: {kind} define '{item}' is not NAME=VALUE")
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def metal_only_lines(arguments, commit):
    """Fields of a release made on metal alone: the base release's record and what the stage applied to it."""
    if not arguments.base or not arguments.change:
        sys.exit("release record: a metal-only release needs --base and --change")
    try:
        with open(arguments.base, "rb") as handle:
            base = tomllib.load(handle)
        base_release = base["release"]
        base_digests = base["sha256"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        sys.exit(f"release record: cannot read the base record {arguments.base}: {error}")
    base_design = base.get("design", "design.json")
    if os.path.normpath(base_design) != os.path.normpath(arguments.design):
        sys.exit(f"release record: release {base_release} was built from {base_design}, the change from {arguments.design}")
    start = os.path.join(arguments.build, "start")
    for name, recorded in sorted(base_digests.items()):
        path = os.path.join(start, name)
        if not os.path.isfile(path):
            sys.exit(f"release record: no {path}, so the build's start cannot be checked against the base record")
        if sha256(path) != recorded:
            sys.exit(f"release record: {path} is not the layout of release {base_release} ({arguments.base})")
    # The start of a later change is rebuilt by this commit's stage, which reads these files from its own tree.
    absent = [path for path in [arguments.base, arguments.change] + arguments.patch if not in_commit(commit, path)]
    if absent:
        sys.exit(f"release record: {', '.join(absent)} not in the tree of {commit[:7]}")
    return [
        "# The start of a later change is the base release rebuilt from its own record, with this change",
        "# applied by the stage of this commit at this thread count; it must then have these digests.",
        'kind = "metal-only"',
        f"release = {quoted(arguments.release)}",
        f'commit = "{commit}"',
        f"design = {quoted(arguments.design)}",
        f"base = {quoted(arguments.base)}  # release {base_release}",
        f"change = {quoted(arguments.change)}",
        f"patches = [{', '.join(quoted(path) for path in arguments.patch)}]",
        f"threads = {arguments.threads}",
        "",
        "[defines]",
        f"rtl = {defines(arguments.define, 'RTL')}",
        f"bench = {defines(arguments.bench_define, 'bench')}",
    ]


def main():
    parser = argparse.ArgumentParser(description="write the release record of a build")
    parser.add_argument("--build", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--design", default="design.json", help="design file of the product, from the project's root")
    parser.add_argument("--version", action="append", default=[], metavar="STEP=VERSION")
    parser.add_argument("--kit-file", action="append", default=[])
    parser.add_argument("--base", help="record of the release that a metal-only release changes")
    parser.add_argument("--change", help="change list of a metal-only release")
    parser.add_argument("--patch", action="append", default=[], help="patch of the reference source, in order")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE", help="RTL define of the change")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        commit = subprocess.run(["git", "rev-parse", "--verify", arguments.commit + "^{commit}"], check=True,
                                capture_output=True, text=True).stdout.strip()
    except subprocess.CalledProcessError:
        sys.exit(f"release record: no commit {arguments.commit}")
    versions = []
    for item in arguments.version:
        step, equals, version = item.partition("=")
        if not equals or not version.strip():
            sys.exit(f"release record: no version in '{item}'")
        versions.append((step, version.strip()))
    if not arguments.kit_file:
        sys.exit("release record: no kit files given")
    missing = [name for name in LAYOUT_FILES if not os.path.isfile(os.path.join(arguments.build, name))]
    if missing:
        sys.exit(f"release record: {arguments.build} has no {', '.join(missing)}")
    # The start is rebuilt with this design file from the commit's own tree
    if not in_commit(commit, os.path.normpath(arguments.design)):
        sys.exit(f"release record: {arguments.design} not in the tree of {commit[:7]}")

    if arguments.base:
        lines = ["# Generated by `make eco-release-record` (scripts/release_record.py) from the build of the change "
                 "stage. Do not edit."]
        lines += metal_only_lines(arguments, commit)
    else:
        lines = [
            "# Generated by `make release-record` (scripts/release_record.py) from the release build. Do not edit.",
            "# The ECO stage rebuilds its start from this commit with this design file at this thread count,",
            "# and stops before any edit unless the start's final.def and final.gds have these digests.",
            f'release = "{arguments.release}"',
            f'commit = "{commit}"',
            f"design = {quoted(arguments.design)}",
            f"threads = {arguments.threads}",
        ]
    lines += [
        "",
        "# Versions when the record was written; kit is a digest of the kit and platform files",
        "# that the flow reads",
        "[versions]",
    ]
    lines += [f'{step} = "{version}"' for step, version in versions]
    lines.append(f'kit = "{kit_digest(arguments.kit_file)}"')
    lines += ["", "[sha256]"]
    lines += [f'"{name}" = "{sha256(os.path.join(arguments.build, name))}"' for name in LAYOUT_FILES]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release record: {arguments.output} for {'metal-only ' if arguments.base else ''}release "
          f"{arguments.release} at {commit[:7]}, {arguments.threads} threads")


if __name__ == "__main__":
    main()
