"""One field of a product's design file, as words for make: top, files, defines (NAME=VALUE) or macros."""
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("top", "files", "defines", "macros"):
    sys.exit("usage: design_field.py DESIGN_FILE top|files|defines|macros")

try:
    design = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"design_field: {sys.argv[1]}: {error}")

field = sys.argv[2]
if field == "top":
    print(design["top"])
elif field == "defines":
    print(" ".join(f"{name}={value}" for name, value in design.get("defines", {}).items()))
else:
    print(" ".join(design[field]))
