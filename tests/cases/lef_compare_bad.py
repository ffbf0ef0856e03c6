# Bad case of the abstract comparison: a copy of the main product's abstract one row taller, with
# chan_valid one track higher, dm_valid on Metal4, scan_in[5] gone, and a new macro name and antenna
# figure, which the check must let pass
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
text = re.sub(rf"\b{name}\b", "muskie_sync_bad", text)


def edit(pattern, replace, text):
    changed, count = re.subn(pattern, replace, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"lef_compare_bad: no match for {pattern!r} in {source}")
    return changed


text = edit(r"^(\s*SIZE [\d.]+ BY )([\d.]+)", lambda m: f"{m.group(1)}{float(m.group(2)) + 3.78:.2f}", text)
text = edit(r"(PIN chan_valid\b.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
            lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 0.42:.2f} {m.group(4)} {float(m.group(5)) + 0.42:.2f}",
            text)
text = edit(r"(PIN dm_valid\b.*?PORT\s+LAYER )Metal3", r"\1Metal4", text)
text = edit(r"^\s*PIN scan_in\[5\]\s*$.*?^\s*END scan_in\[5\]\s*\n", "", text)
text = edit(r"(PIN chan_data\[0\]\s.*?ANTENNAGATEAREA )[\d.]+", r"\g<1>9.999999", text)
open(target, "w").write(text)
