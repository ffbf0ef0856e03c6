# Copy of a SPEF with every capacitance (net totals, ground and coupling) scaled by one factor
import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
number = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            if not re.fullmatch(number, fields[-1]):
                sys.exit(f"scale_spef: cannot read the capacitance in: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        writer.write(line)
