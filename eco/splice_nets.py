"""Splice the routed changed nets into the released layout.

usage: splice_nets.py START_DEF ROUTED_DEF NETS_TSV HELD_LEVEL OUTPUT_DEF

Every line of START_DEF is kept but the entries of the changed nets in its
NETS section. Each of those takes the pins and the wire of the routed
scratch layout, without its temporary pins, and the wire that it had on
the held layers (routing level HELD_LEVEL and up, and the vias into them)
in START_DEF, copied as it stands. New nets are added at the end of the
section. The step fails if a routed net has wire on the held layers, or if
a net of the list is missing.
"""
import re
import sys


def fail(message):
    print(f"FAIL splice_nets: {message}")
    sys.exit(1)


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    return match


def entries(section):
    result = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", section, re.S | re.M):
        result[match.group(1)] = match
    return result


def level(layer):
    match = re.fullmatch(r"M(\d)", layer)
    return int(match.group(1)) if match else None


def via_top(name, vias):
    if name in vias:
        return vias[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        fail(f"unknown via {name}")
    return int(match.group(2))


def via_tops(text):
    tops = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                levels = [int(value) for value in re.findall(r"\bM(\d)\b", entry)]
                tops[name.group(1)] = max(levels)
    return tops


STATEMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(.*?)(?=\s+NEW\s|\s*;\s*$)", re.S)
POINT = r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)"


def held_statements(entry, held_level, vias):
    """Statements of an entry's wire on the held layers, as they stand."""
    routing = entry.partition("+ ROUTED")[2]
    if not routing:
        return []
    held = []
    for body in STATEMENT.findall("+ ROUTED" + routing):
        layer, _, rest = body.strip().partition(" ")
        if level(layer) is None:
            fail(f"statement on unknown layer: {body.strip()}")
        points = re.findall(POINT, rest)
        words = re.sub(r"RECT\s*\([^)]*\)", " ", re.sub(POINT, " ", rest)).split()
        via_names = [word for word in words if word != "TAPER"]
        if level(layer) >= held_level or any(via_top(name, vias) >= held_level for name in via_names):
            if level(layer) < held_level and len(points) > 1:
                fail(f"statement joins lower wire and a via into the held layers: {body.strip()}")
            held.append(f"NEW {body.strip()}")
    return held


def routed_levels(entry):
    routing = entry.partition("+ ROUTED")[2]
    return {level(words.split()[0]) for words in STATEMENT.findall("+ ROUTED" + routing)}


def main():
    if len(sys.argv) != 6:
        fail("usage: splice_nets.py START_DEF ROUTED_DEF NETS_TSV HELD_LEVEL OUTPUT_DEF")
    start_path, routed_path, nets_path, held_text, output = sys.argv[1:]
    held_level = int(held_text)
    start = open(start_path).read()
    routed = open(routed_path).read()
    vias = via_tops(start)
    names = []
    for number, line in enumerate(open(nets_path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"{nets_path}:{number}: cannot parse line")
        names.append(fields[0])

    start_match = nets_section(start, start_path)
    start_entries = entries(start_match.group(2))
    routed_entries = entries(nets_section(routed, routed_path).group(2))

    replaced = {}
    added = []
    for name in names:
        if name not in routed_entries:
            fail(f"net {name} is not in {routed_path}")
        entry = routed_entries[name].group(0)
        entry = re.sub(r" \( PIN eco_pin_\d+ \)", "", entry)
        if "eco_pin_" in entry:
            fail(f"net {name} keeps a temporary pin")
        levels = routed_levels(entry) - {None}
        if levels and max(levels) >= held_level:
            fail(f"net {name} was routed on the held layers")
        held = held_statements(start_entries[name].group(0), held_level, vias) if name in start_entries else []
        if held:
            if "+ ROUTED" not in entry:
                fail(f"net {name} has held wire but no routed wire")
            entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + "\n      ".join(held) + " ;\n"
        if name in start_entries:
            replaced[name] = entry
        else:
            added.append(entry)

    pieces = []
    position = 0
    section = start_match.group(2)
    for name, match in sorted(((n, start_entries[n]) for n in replaced), key=lambda item: item[1].start()):
        pieces.append(section[position:match.start()])
        pieces.append(replaced[name])
        position = match.end()
    pieces.append(section[position:])
    pieces.extend(added)
    count = int(start_match.group(1)) + len(added)
    new_section = f"NETS {count} ;\n" + "".join(pieces) + "END NETS\n"
    text = start[:start_match.start()] + new_section + start[start_match.end():]
    open(output, "w").write(text)
    print(f"{len(replaced)} nets replaced, {len(added)} added, {count} nets")


if __name__ == "__main__":
    main()
