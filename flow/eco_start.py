"""Start of a metal-only change: the released layout, checked against the release record."""

import argparse
import hashlib
import os
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="check a start folder against the release record")
    parser.add_argument("--record", required=True)
    parser.add_argument("--start", help="folder with the rebuilt final.def and final.gds")
    parser.add_argument("--field", choices=("commit", "threads", "release"), help="print a field and stop")
    parser.add_argument("--version", action="append", default=[], metavar="STEP=VERSION")
    arguments = parser.parse_args()

    try:
        with open(arguments.record, "rb") as handle:
            record = tomllib.load(handle)
        fields = dict(commit=record["commit"], threads=record["threads"], release=record["release"])
        digests = record["sha256"]
        recorded_versions = record["versions"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        sys.exit(f"eco start: cannot read the release record {arguments.record}: {error}")
    if arguments.field:
        print(fields[arguments.field])
        return
    if not arguments.start:
        sys.exit("eco start: no start folder given")
    if set(digests) != {"final.def", "final.gds"}:
        sys.exit(f"eco start: the release record {arguments.record} must give digests of final.def and final.gds")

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
    if wrong:
        print(f"eco start: {arguments.start} is not the layout of release {fields['release']}:")
        for line in wrong:
            print(f"  {line}")
        sys.exit(f"eco start: digest mismatch; rebuild the start from {fields['commit'][:7]} at "
                 f"{fields['threads']} threads. No edit was made.")
    print(f"eco start: {arguments.start} matches release {fields['release']} ({fields['commit'][:7]}, "
          f"{fields['threads']} threads)")


if __name__ == "__main__":
    main()
