#!/usr/bin/env python3
"""Writes release 3.1's threshold_defaults case into tests/cases/release31_threshold_defaults/
with the burst scenarios of model/scenario.py."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import scenario  # noqa: E402

NAME = "release31_threshold_defaults"


def threshold_defaults():
    # Searches at the thresholds that a core reset leaves, which are the case's own thresholds
    # words. The good packet after the one with a ratio of 16 sets slot_shift 8 and one data
    # symbol, so burst 1 shows that it was taken.
    case = scenario.Case(NAME, 1111, 580, 4, slot_shift=10, max_age=4)
    case.burst(2, 100)
    case.burst(9, 320, symbols=1)
    # packets sent at stream 0 position; second word of the good packet
    case.events = [280, (scenario.ENERGY_FLOOR << 16) | (4 << 8) | (8 << 4) | 1]
    return case


def main():
    root = ROOT / "tests" / "cases"
    case = threshold_defaults()
    case.render()
    case.check()
    case.predict()
    case.write(root)
    # The files name this script as their generator.
    for path in sorted((root / NAME).iterdir()):
        text = path.read_text()
        path.write_text(text.replace("model/scenario.py", f"tests/cases/{NAME}.py", 1))
    print(f"{NAME}: {len(case.bursts)} bursts checked, lowest ratios timing {min(scenario.RATIOS):.2f}, "
          f"frequency {min(scenario.FREQUENCY_RATIOS):.2f}")


if __name__ == "__main__":
    main()
