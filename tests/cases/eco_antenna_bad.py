# Bad case of the antenna check on new wiring: a bare Metal2 stub of 600 um (120 um2, 500 times the
# gate area of a NAND2 input) at the first pin via of a net that nothing drives
import re
import sys

source, net, output = sys.argv[1:4]
with open(source) as handle:
    lines = handle.readlines()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "".join(lines[:20]), re.M)
start = next((index for index, line in enumerate(lines) if line.startswith(f"    - {net} ")), None)
if die is None or start is None:
    sys.exit(f"eco_antenna_bad: no die area or no net {net} in {source}")
end = start
while not lines[end].rstrip().endswith(";"):
    end += 1
pin_via = next((re.search(r"NEW Metal1 \( (\d+) (\d+) \) Via1_", line) for line in lines[start:end + 1]
                if re.search(r"NEW Metal1 \( (\d+) (\d+) \) Via1_", line)), None)
if pin_via is None:
    sys.exit(f"eco_antenna_bad: net {net} has no pin via")
x, y = int(pin_via.group(1)), int(pin_via.group(2))
length = 600000
far = x - length if x > int(die.group(3)) // 2 else x + length
lines.insert(end, f"      NEW Metal2 ( {x} {y} ) ( {far} * )\n")
with open(output, "w") as handle:
    handle.writelines(lines)
print(f"eco_antenna_bad: {net} has a Metal2 stub from ({x} {y}) to ({far} {y}) in {output}")
