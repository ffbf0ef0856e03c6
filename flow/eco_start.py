"""Start of a metal-only change: the released layout, rebuilt from the release record and checked against it."""

import argparse
import hashlib
import os
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

FIELDS = ("kind", "release", "commit", "threads", "design", "base", "change", "patches", "defines", "bench_defines")

# Records written before release 4.0 name no design file; they were all built as the main product.
DEFAULT_DESIGN = "design.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_record(path):
    try:
        with open(path, "rb") as handle:
            record = tomllib.load(handle)
        fields = dict(kind=record.get("kind", "release"), release=record["release"], commit=record["commit"],
                      threads=record["threads"], design=record.get("design", DEFAULT_DESIGN))
        if not isinstance(fields["design"], str) or not fields["design"].endswith(".json"):
            raise TypeError(f"design {fields['design']!r} is no design file")
        if fields["kind"] == "metal-only":
            fields.update(base=record["base"], change=record["change"], patches=record["patches"],
                          defines=record["defines"]["rtl"], bench_defines=record["defines"]["bench"])
        elif fields["kind"] != "release":
            raise KeyError(f"kind '{fields['kind']}' is neither release nor metal-only")
        else:
            fields.update(base="", change="", patches=[], defines=[], bench_defines=[])
        digests = record["sha256"]
        versions = record["versions"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        sys.exit(f"eco start: cannot read the release record {path}: {error}")
    return fields, digests, versions


def run(command, log, cwd=None):
    """One make or git step, its output appended to the log; stops with the log's tail on a failure."""
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "a") as handle:
        handle.write(f"$ {command if isinstance(command, str) else shlex.join(command)}\n")
        handle.flush()
        status = subprocess.run(command, cwd=cwd, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                shell=isinstance(command, str)).returncode
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"eco start: the rebuild stopped (log {log})")


def rebuild(fields, start, source, log, base_start, fresh_log=True):
    """The record's layout built afresh in start, from an archive of its commit in source."""
    for folder in (start, source):
        shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(source)
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    if fresh_log:
        open(log, "w").close()
    commit = fields["commit"]
    run(f"git archive {shlex.quote(commit)} | tar -x -C {shlex.quote(source)}", log)
    design = fields["design"]
    if not os.path.isfile(os.path.join(source, design)):
        sys.exit(f"eco start: the record's design file {design} is not in the tree of {commit[:7]}")
    began = time.time()
    if fields["kind"] == "release":
        product = "" if design == DEFAULT_DESIGN else f" ({design})"
        print(f"eco start: rebuilding {commit}{product} at {fields['threads']} threads in {start}")
        run(["make", "-C", source, "gds", f"DESIGN={design}", f"THREADS={fields['threads']}",
             f"BUILD={os.path.abspath(start)}"], log)
    else:
        # The change is made by the recorded commit's own stage, on the base release rebuilt (or
        # checked, when base_start is given) by that stage against the base's record.
        print(f"eco start: release {fields['release']} is {fields['change']} on the release of {fields['base']}, "
              f"by the stage of {commit[:7]} at {fields['threads']} threads in {start}")
        # The archive is no repository, so its stage cannot unpack the base's commit: the base is
        # rebuilt here first, from its own record in the archive, and the stage checks it.
        if not base_start:
            base_fields, _, _ = read_record(os.path.join(source, fields["base"]))
            base_start = os.path.abspath(start) + "_base"
            rebuild(base_fields, base_start, base_start + "_source", log, None, fresh_log=False)
        command = ["make", "-C", source, "eco", f"DESIGN={design}", f"RELEASE_RECORD={fields['base']}",
                   f"ECO={fields['change']}", f"ECO_PATCHES={' '.join(fields['patches'])}",
                   f"ECO_DEFINES={' '.join(fields['defines'])}", f"ECO_BENCH_DEFINES={' '.join(fields['bench_defines'])}", f"THREADS={fields['threads']}",
                   f"ECO_BUILD={os.path.abspath(start)}"]
        if base_start:
            command.append(f"ECO_START={os.path.abspath(base_start)}")
        run(command, log)
    print(f"eco start: rebuilt in {time.time() - began:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="check a start folder against the release record")
    parser.add_argument("--record", required=True)
    parser.add_argument("--start", help="folder with the rebuilt final.def and final.gds")
    parser.add_argument("--field", choices=FIELDS, help="print a field and stop")
    parser.add_argument("--rebuild", action="store_true", help="build the start afresh before the check")
    parser.add_argument("--source", help="folder for the archive of the record's commit, with --rebuild")
    parser.add_argument("--log", help="log of the rebuild")
    parser.add_argument("--base-start", help="base release already rebuilt, for a metal-only record")
    parser.add_argument("--design", help="design file of the stage, which must be the one the release was built with")
    parser.add_argument("--version", action="append", default=[], metavar="STEP=VERSION")
    arguments = parser.parse_args()

    fields, digests, recorded_versions = read_record(arguments.record)
    if arguments.field:
        value = fields[arguments.field]
        print(" ".join(value) if isinstance(value, list) else value)
        return
    if not arguments.start:
        sys.exit("eco start: no start folder given")
    if arguments.design and os.path.normpath(arguments.design) != os.path.normpath(fields["design"]):
        sys.exit(f"eco start: release {fields['release']} was built from {fields['design']} ({arguments.record}), "
                 f"the stage runs with DESIGN={arguments.design}. No edit was made.")
    if set(digests) != {"final.def", "final.gds"}:
        sys.exit(f"eco start: the release record {arguments.record} must give digests of final.def and final.gds")
    if arguments.rebuild:
        if not arguments.source or not arguments.log:
            sys.exit("eco start: a rebuild needs --source and --log")
        rebuild(fields, arguments.start, arguments.source, arguments.log, arguments.base_start)

    # Versions differ only as a hint to why digests might
    for item in arguments.version:
        step, _, version = item.partition("=")
        if recorded_versions.get(step) != version:
            print(f"eco start: note: {step} is {version}, the release record has {recorded_versions.get(step)}")

    wrong = []
    for name, recorded in sorted(digests.items()):
        path = os.path.join(arguments.start, name)
        if not os.path.isfile(path):
            sys.exit(f"eco start: no {path}")
        found = sha256(path)
        if found != recorded:
            wrong.append(f"{name} has sha256 {found}, the release record {recorded}")
    if fields["kind"] == "release":
        recipe = f"from {fields['commit'][:7]} at {fields['threads']} threads"
        if fields["design"] != DEFAULT_DESIGN:
            recipe += f" with DESIGN={fields['design']}"
    else:
        recipe = (f"with {fields['change']} on the release of {fields['base']} by the stage of {fields['commit'][:7]} "
                  f"at {fields['threads']} threads")
    if wrong:
        print(f"eco start: {arguments.start} is not the layout of release {fields['release']}:")
        for line in wrong:
            print(f"  {line}")
        sys.exit(f"eco start: digest mismatch; rebuild the start {recipe}. No edit was made.")
    details = [fields["commit"][:7], f"{fields['threads']} threads"]
    if fields["design"] != DEFAULT_DESIGN:
        details.append(fields["design"])
    if fields["kind"] != "release":
        details.append(fields["change"])
    print(f"eco start: {arguments.start} matches release {fields['release']} ({', '.join(details)})")


if __name__ == "__main__":
    main()
