"""Change list of a metal-only change, and the nets that it reroutes."""

import argparse
import re
import sys

USAGE = """\
net NAME              reroute NAME, connections unchanged
new net NAME          add a net (it must get its pins by connect lines)
disconnect INST/PIN   take the pin off its net
connect INST/PIN NET  put a free pin on NET, or on @INST/PIN: the net of that pin in the start
spare INST            a spare cell that the change uses"""

NAME = re.compile(r"^[^\s{}]+$")


class ChangeError(Exception):
    pass


def split_pin(text, where):
    instance, slash, pin = text.rpartition("/")
    if not slash or not instance or not pin:
        raise ChangeError(f"{where}: '{text}' is no INST/PIN")
    return instance, pin


def read(path):
    edits = []
    nets = []
    new_nets = []
    spares = []

    def add_net(name):
        if name not in nets:
            nets.append(name)

    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        for word in words:
            if not NAME.match(word):
                raise ChangeError(f"{where}: braces are not allowed in names")
        keyword = words[0]
        if keyword == "net" and len(words) == 2:
            add_net(words[1])
        elif keyword == "new" and len(words) == 3 and words[1] == "net":
            if words[2] in new_nets:
                raise ChangeError(f"{where}: net {words[2]} is added twice")
            new_nets.append(words[2])
            edits.append(("new_net", words[2]))
            add_net(words[2])
        elif keyword == "disconnect" and len(words) == 2:
            edits.append(("disconnect",) + split_pin(words[1], where))
        elif keyword == "connect" and len(words) == 3:
            if words[2].startswith("@"):
                split_pin(words[2][1:], where)
            else:
                add_net(words[2])
            edits.append(("connect",) + split_pin(words[1], where) + (words[2],))
        elif keyword == "spare" and len(words) == 2:
            spares.append(words[1])
        else:
            raise ChangeError(f"{where}: cannot read '{line.strip()}'; a line is one of\n{USAGE}")

    if not nets and not any(edit[0] == "disconnect" for edit in edits):
        raise ChangeError(f"{path}: no net and no edit")
    return dict(edits=edits, nets=nets, new_nets=new_nets, spares=spares)


def tcl_list(items):
    return " ".join("{" + " ".join("{" + word + "}" for word in item) + "}" if isinstance(item, tuple)
                    else "{" + item + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description="read a change list")
    parser.add_argument("changes")
    parser.add_argument("--tcl", help="write the edits as Tcl variables to this file")
    arguments = parser.parse_args()
    try:
        changes = read(arguments.changes)
    except (ChangeError, OSError) as error:
        sys.exit(f"eco changes: {error}")

    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write(f"set eco_edits {{{tcl_list(changes['edits'])}}}\n")
            handle.write(f"set eco_nets {{{tcl_list(changes['nets'])}}}\n")
            handle.write(f"set eco_spares {{{tcl_list(changes['spares'])}}}\n")
    print(f"eco changes: {len(changes['edits'])} edits, {len(changes['spares'])} spare cells, "
          f"nets named {len(changes['nets'])}, of them new {len(changes['new_nets'])}")


if __name__ == "__main__":
    main()
