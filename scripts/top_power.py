#!/usr/bin/env python3
# usage: top_power.py ENGINE_REPORT SLICE_REPORT LIMIT_MW
import json
import math
import sys

SLICES = 8
# the engine's run prices each slice at the slice run's power, rounded
PRICE_TOLERANCE = 1e-4


def fail(message):
    print(f"FAIL top_power: {message}")
    sys.exit(1)


def power_figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"the power check in {path} did not pass")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no {name}")
        values[name] = float(value)
    return report.get("name", "?"), values


if len(sys.argv) != 4:
    fail("usage: top_power.py ENGINE_REPORT SLICE_REPORT LIMIT_MW")
engine_path, slice_path, limit_text = sys.argv[1:]
try:
    limit = float(limit_text)
except ValueError:
    fail(f"{limit_text!r} is no limit in mW")
engine_name, engine = power_figures(engine_path)
slice_name, slice_figures = power_figures(slice_path)

# both reports must come from the same slice
slices = SLICES * slice_figures["power_mw"]
if not math.isclose(engine["macro_power_mw"], slices, rel_tol=PRICE_TOLERANCE):
    fail(f"{engine_name} prices its slices at {engine['macro_power_mw']:.3f} mW, "
         f"and {SLICES} x {slice_name} give {slices:.3f} mW")

top = engine["power_mw"] - slices
print(f"{engine_name} {engine['power_mw']:.3f} mW less {SLICES} x {slice_name} "
      f"{slice_figures['power_mw']:.3f} mW")
print(f"FIGURE top power_mw {top:.3f}")
if top > limit:
    fail(f"the top draws {top:.3f} mW, over {limit:.1f} mW")
print(f"PASS top_power: the top draws {top:.3f} mW, within {limit:.1f} mW")
