#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_COLUMNS = ["instance", "master", "class", "area_um2", "vt"]

# cells that are not placed logic, in the order of the table's end
UNPLACED = ["fillers and decaps", "tap and edge cells"]
MACROS = "macros"
SPARES = "spare cells"
FIRST = ["registers", "clock gates", "combinational logic", "tie cells", "clock tree buffers"]


def fail(message):
    print(f"FAIL power_classes: {message}")
    sys.exit(1)


def close(value, reference):
    return math.isclose(value, reference, rel_tol=1e-6, abs_tol=1e-9)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.endswith("\n"):
        fail(f"{path} does not end with a line break, so it may be cut short")
    rows = list(csv.reader(text.splitlines(), delimiter="\t"))
    if not rows or rows[0] != columns:
        fail(f"{path} does not begin with the columns {' '.join(columns)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            fail(f"{path} line {number} has {len(row)} fields, not {len(columns)}")
        if row[0] in table:
            fail(f"{path} line {number} repeats {row[0]}")
        table[row[0]] = row[1:]
    if not table:
        fail(f"{path} has no instance")
    return table


# A cell's internal power can come out a little below zero where its
# Liberty tables give negative internal energy, and a total then falls
# below its leakage by as much (-1.3e-15 W was seen). Anything further below
# zero than a picowatt is refused.
NEGATIVE_FLOOR_W = -1e-12


def number(path, instance, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: {instance} has {text!r} for a number")
    if not math.isfinite(value) or value < NEGATIVE_FLOOR_W:
        fail(f"{path}: {instance} has {text}")
    return value


parser = argparse.ArgumentParser(description="Power, cells and area of a level by cell class.")
parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off power run")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--classes", required=True, help="TSV of scripts/instance_classes.tcl")
parser.add_argument("--level", required=True, help="name for the heading")
arguments = parser.parse_args()

instances_path = arguments.instances
report_path = arguments.report
power = read_table(instances_path, POWER_COLUMNS)
classes = read_table(arguments.classes, CLASS_COLUMNS)

try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")
figures = report.get("figures", {})
needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
if missing:
    fail(f"{report_path} has no {', '.join(missing)}")
if report.get("checks", {}).get("power", {}).get("status") != "pass":
    fail(f"the power check in {report_path} did not pass")

# the two tables name the same instances
unclassified = sorted(set(power) - set(classes))
if unclassified:
    fail(f"{len(unclassified)} instances have no class, for instance {' '.join(unclassified[:3])}")
unpowered = sorted(set(classes) - set(power))
if unpowered:
    fail(f"{len(unpowered)} instances have no power row, for instance {' '.join(unpowered[:3])}")

# sums by class, in mW
rows = {}
sums = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
for instance, (cell, internal, switching, leakage, total) in power.items():
    master, name, area, vt = classes[instance]
    if master != cell:
        fail(f"{instance} is {cell} in {instances_path} and {master} in {arguments.classes}")
    values = [number(instances_path, instance, text) * 1e3 for text in (internal, switching, leakage, total)]
    if not close(values[3], sum(values[:3])):
        fail(f"{instance}: total {total} W is not internal, switching and leakage added")
    row = rows.setdefault(name, {"cells": 0, "area": 0.0, "slvt": 0, "internal": 0.0,
                                 "switching": 0.0, "leakage": 0.0, "total": 0.0})
    row["cells"] += 1
    row["area"] += number(arguments.classes, instance, area)
    row["slvt"] += vt == "SLVT"
    for key, value in zip(["internal", "switching", "leakage", "total"], values):
        row[key] += value
        sums[key] += value

# agreement with sign-off
for key in ["internal", "switching", "leakage"]:
    if not close(sums[key], figures[f"{key}_power_mw"]):
        fail(f"{key} power adds to {sums[key]:.6f} mW, sign-off gives {figures[f'{key}_power_mw']:.6f} mW")
if MACROS not in rows and not close(figures["macro_power_mw"], 0.0):
    fail(f"sign-off gives {figures['macro_power_mw']:.3f} mW of macros, the level has none")
macro_liberty = rows.get(MACROS, {}).get("total", 0.0)
stated = figures["power_mw"] - sums["total"]
if stated < -1e-6 or not close(stated, figures["macro_power_mw"] - macro_liberty):
    fail(f"instances add to {sums['total']:.6f} mW of {figures['power_mw']:.6f} mW, which leaves "
         f"{stated:.6f} mW, but the macros' stated power is "
         f"{figures['macro_power_mw'] - macro_liberty:.6f} mW")
if close(stated, 0.0):
    stated = 0.0

# table
order = [name for name in FIRST if name in rows]
order += sorted(name for name in rows if name not in FIRST + UNPLACED + [MACROS])
order += [name for name in UNPLACED if name in rows]
columns = "{:<34} {:>7} {:>10} {:>6} {:>9} {:>9} {:>9} {:>9}"
print(f"power and cells by class: {arguments.level} ({report.get('top', '?')})")
print(f"power   {instances_path}")
print(f"classes {arguments.classes}")
print()
print(columns.format("class", "cells", "area um2", "SLVT%", "leakage", "internal", "switching", "total mW"))


def line(label, row):
    share = f"{100.0 * row['slvt'] / row['cells']:.1f}" if row["cells"] else "-"
    print(columns.format(label, row["cells"], f"{row['area']:.1f}", share, f"{row['leakage']:.3f}",
                         f"{row['internal']:.3f}", f"{row['switching']:.3f}", f"{row['total']:.3f}"))


def added(names):
    result = {"cells": 0, "area": 0.0, "slvt": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for name in names:
        for key in result:
            result[key] += rows[name][key]
    return result


for name in order:
    line(name, rows[name])
logic = added(order)
line(f"{arguments.level} less its macros", logic)
if MACROS in rows:
    line("macros, by their Liberty", rows[MACROS])
    count = rows[MACROS]["cells"]
    print(columns.format(f"macros, stated ({stated / count:.3f} mW each)", "", "", "", "", "", "", f"{stated:.3f}"))
print(columns.format("total", "", "", "", "", "", "", f"{logic['total'] + macro_liberty + stated:.3f}"))
print()
if MACROS in rows and stated == 0.0:
    print(f"note: the {rows[MACROS]['cells']} macros carry no stated power in this run")
placed = added([name for name in order if name not in UNPLACED])
without_spares = added([name for name in order if name not in UNPLACED + [SPARES]])
print(f"placed cells {placed['cells']} ({without_spares['cells']} without spares), "
      f"cell area {placed['area']:.1f} um2 ({without_spares['area']:.1f} without spares), "
      f"SLVT {100.0 * placed['slvt'] / placed['cells']:.1f}% of placed cells")
print(f"sign-off: power_mw {figures['power_mw']:.3f}, internal {figures['internal_power_mw']:.3f}, "
      f"switching {figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}, "
      f"macro {figures['macro_power_mw']:.3f}")
print(f"PASS power_classes: {len(power)} instances in {len(rows)} classes add to {figures['power_mw']:.3f} mW")
