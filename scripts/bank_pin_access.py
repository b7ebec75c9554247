#!/usr/bin/env python3
# usage: bank_pin_access.py --lef MACRO.lef --macro NAME [--log ROUTE.log]... ROUTED.def
#
# Every signal pin of every instance of the macro must be reached by its
# net's routing: an M4 wire over the pin shape or a via on it. A router
# message that a pin has no access point fails too.

import argparse
import re
import sys

PIN_ACCESS_MESSAGES = re.compile(r'DRT-(0073|0074|1231)|[Nn]o access point')


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}') from None


def macro_pins(lef_text, macro):
    match = re.search(rf'^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$', lef_text, re.M | re.S)
    if not match:
        raise CheckError(f'no macro {macro} in the LEF')
    body = match.group(1)
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
    if not size:
        raise CheckError(f'macro {macro} has no SIZE')
    pins = {}
    for pin in re.finditer(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.M | re.S):
        name, text = pin.groups()
        if re.search(r'USE\s+(POWER|GROUND)', text):
            continue
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise CheckError(f'pin {name} of {macro} has no shape')
        pins[name] = shapes
    if not pins:
        raise CheckError(f'macro {macro} has no signal pin')
    return float(size.group(1)), float(size.group(2)), pins


def section(def_text, name):
    match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END {name}', def_text, re.M | re.S)
    if not match:
        raise CheckError(f'the DEF has no {name} section')
    return match.group(1)


def statements(text):
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('-'):
            yield statement


def placed_pins(def_text, macro, width, height, pins):
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', def_text, re.M)
    if not units:
        raise CheckError('the DEF gives no units')
    scale = int(units.group(1))
    placed = {}
    for statement in statements(section(def_text, 'COMPONENTS')):
        words = statement.split()
        if len(words) < 3 or words[2] != macro:
            continue
        where = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
        if not where:
            raise CheckError(f'{words[1]} is not placed')
        x, y, orient = int(where.group(1)), int(where.group(2)), where.group(3)
        for pin, shapes in pins.items():
            boxes = []
            for layer, x1, y1, x2, y2 in shapes:
                if orient == 'N':
                    box = (x1, y1, x2, y2)
                elif orient == 'FN':
                    box = (width - x2, y1, width - x1, y2)
                elif orient == 'FS':
                    box = (x1, height - y2, x2, height - y1)
                elif orient == 'S':
                    box = (width - x2, height - y2, width - x1, height - y1)
                else:
                    raise CheckError(f'{words[1]} has orientation {orient}')
                boxes.append((layer, x + round(box[0] * scale), y + round(box[1] * scale),
                              x + round(box[2] * scale), y + round(box[3] * scale)))
            placed[(words[1], pin)] = boxes
    if not placed:
        raise CheckError(f'no instance of {macro} in the DEF')
    return scale, placed


def routed_nets(def_text):
    nets = {}
    token = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|\+|NEW|\S+')
    for statement in statements(section(def_text, 'NETS')):
        head = statement.split('+', 1)[0]
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        wires = []
        vias = []
        routing = statement[len(head):]
        layer = None
        last = None
        expect_layer = False
        words = token.finditer(routing)
        for word in words:
            text = word.group(0)
            if text in ('NEW', 'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                expect_layer = True
                last = None
                continue
            if text == '+':
                continue
            if expect_layer:
                layer = text
                expect_layer = False
                continue
            if word.group(1) is not None:
                x = last[0] if word.group(1) == '*' else int(word.group(1))
                y = last[1] if word.group(2) == '*' else int(word.group(2))
                if last is not None:
                    wires.append((layer, last[0], last[1], x, y))
                last = (x, y)
            elif text in ('MASK', 'STYLE', 'TAPERRULE', 'SHAPE'):
                next(words, None)
            elif text == 'RECT' or text == 'VIRTUAL':
                next(words, None)
                last = None if text == 'RECT' else last
            elif last is not None and re.match(r'^[A-Za-z]\w*$', text) and text not in ('TAPER', 'USE'):
                vias.append((text, layer, last[0], last[1]))
        for connection in connections:
            nets.setdefault(connection, []).append((wires, vias))
    return nets


def reached(boxes, routes, half_width):
    for layer, x1, y1, x2, y2 in boxes:
        for wires, vias in routes:
            for wire_layer, ax, ay, bx, by in wires:
                if wire_layer != layer:
                    continue
                low_x, high_x = min(ax, bx) - half_width, max(ax, bx) + half_width
                low_y, high_y = min(ay, by) - half_width, max(ay, by) + half_width
                if low_x < x2 and x1 < high_x and low_y < y2 and y1 < high_y:
                    return True
            for via, via_layer, x, y in vias:
                cut = re.match(r'VIA(\d)(\d)', via)
                layers = {f'M{cut.group(1)}', f'M{cut.group(2)}'} if cut else {via_layer}
                if layer in layers and x1 <= x <= x2 and y1 <= y <= y2:
                    return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--log', action='append', default=[])
    parser.add_argument('def_file')
    arguments = parser.parse_args()
    try:
        width, height, pins = macro_pins(read_text(arguments.lef), arguments.macro)
        def_text = read_text(arguments.def_file)
        scale, placed = placed_pins(def_text, arguments.macro, width, height, pins)
        nets = routed_nets(def_text)
        logs = {path: read_text(path) for path in arguments.log}
    except CheckError as error:
        print(f'FAIL bank_pin_access: {error}')
        return 1

    failures = 0
    summary = {}
    for (instance, pin), boxes in sorted(placed.items()):
        count = summary.setdefault(instance, [0, 0, 0])
        count[0] += 1
        routes = nets.get((instance, pin))
        if not routes:
            continue
        count[1] += 1
        if reached(boxes, routes, round(0.012 * scale)):
            count[2] += 1
        else:
            print(f'FAIL bank_pin_access: {instance} {pin} is not reached by its routing')
            failures += 1
    for instance, (total, connected, accessed) in summary.items():
        print(f'{instance}: {total} signal pins, {connected} connected, {accessed} reached by routing')
        if connected == 0:
            print(f'FAIL bank_pin_access: no net of {instance} in the DEF')
            failures += 1
    for path, text in logs.items():
        messages = [line for line in text.splitlines() if PIN_ACCESS_MESSAGES.search(line)]
        for line in messages[:5]:
            print(f'FAIL bank_pin_access: {path}: {line.strip()}')
        failures += len(messages)
        print(f'{path}: {len(messages)} pin-access messages')
    print(f'bank_pin_access: {"FAIL" if failures else "PASS"}, {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
