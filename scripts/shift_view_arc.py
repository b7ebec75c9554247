#!/usr/bin/env python3
"""Copy of a Liberty view with the tables of one pin's arcs of one type moved.

usage: shift_view_arc.py VIEW COPY PIN TIMING_TYPE PICOSECONDS

Every value of the pin's timing groups of that type is moved by the given
time, so that a view check can be seen to catch one wrong arc.
"""
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("shift_view_arc: unbalanced braces")


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: shift_view_arc.py VIEW COPY PIN TIMING_TYPE PICOSECONDS")
    view, copy, pin, timing_type, shift = sys.argv[1:]
    shift = float(shift)
    with open(view) as source:
        text = source.read()

    found = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{', text)
    if not found:
        sys.exit(f"shift_view_arc: no pin {pin} in {view}")
    pin_start, pin_end = found.start(), block_end(text, found.start())
    body = text[pin_start:pin_end]

    def move(values):
        return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                      lambda number: f"{float(number.group(0)) + shift:g}", values.group(0))

    moved = 0
    position = 0
    parts = []
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        if timing.start() < position:
            continue
        end = block_end(body, timing.start())
        group = body[timing.start():end]
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
            group, count = re.subn(r"values\((.*?)\);", move, group, flags=re.S)
            moved += count
        parts.append(body[position:timing.start()])
        parts.append(group)
        position = end
    parts.append(body[position:])
    if moved == 0:
        sys.exit(f"shift_view_arc: no {timing_type} table of pin {pin} in {view}")

    with open(copy, "w") as output:
        output.write(text[:pin_start] + "".join(parts) + text[pin_end:])
    print(f"moved {moved} tables of {pin} {timing_type} by {shift:g} ps")


if __name__ == "__main__":
    main()
