#!/usr/bin/env python3
"""Writes the cases of muskie_sync_512 (32 slots a frame) into tests/cases/slots32/ with the burst
scenarios of model/scenario.py and release 3.1's threshold_defaults."""

import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import scenario  # noqa: E402
from receiver import SlotMap  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
STAMP = "tests/cases/slots32.py"


def threshold_defaults(slots=32):
    # Release 3.1's case as its own generator makes it, under the run's name
    spec = importlib.util.spec_from_file_location("release31", HERE / "release31_threshold_defaults.py")
    release31 = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(release31)
    case = release31.threshold_defaults()
    case.name = "threshold_defaults"
    case.slot_map = SlotMap(slots)
    return case


def main():
    root = HERE / "slots32"
    scenario.generate(scenario.RUNS + [threshold_defaults], root, 32, STAMP)
    print(f"lowest ratios: timing {min(scenario.RATIOS):.2f}, frequency {min(scenario.FREQUENCY_RATIOS):.2f}")


if __name__ == "__main__":
    main()
