#!/usr/bin/env python3
# usage: macro_liberty.py copy SOURCE TARGET
#        macro_liberty.py check [--macro NAME] [--config TOML]... [--flow LIBERTY]... [LIBERTY]...

import argparse
import re
import sys
import tomllib
from pathlib import Path


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise LibertyError(f'unreadable text at line {line}')
        kind = match.lastgroup
        if kind not in ('space', 'comment'):
            yield kind, match.group(), match.start(), match.end()
        position = match.end()


class Group:
    def __init__(self, kind, arguments, start):
        self.kind = kind
        self.arguments = arguments
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def parse(text):
    stream = list(tokens(text))
    index = 0

    def line_of(offset):
        return text.count('\n', 0, offset) + 1

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value:
            where = line_of(stream[index][2]) if index < len(stream) else line_of(len(text))
            raise LibertyError(f"expected '{value}' at line {where}")
        index += 1

    def statements(parent, closing):
        nonlocal index
        while index < len(stream):
            kind, value, start, _ = stream[index]
            if value == '}':
                if not closing:
                    raise LibertyError(f"unmatched '}}' at line {line_of(start)}")
                return
            if kind != 'word':
                raise LibertyError(f"unexpected '{value}' at line {line_of(start)}")
            index += 1
            if index < len(stream) and stream[index][1] == ':':
                index += 1
                words = []
                while index < len(stream) and stream[index][1] not in (';', '}'):
                    if stream[index][1] in ('{', '('):
                        raise LibertyError(f"unexpected '{stream[index][1]}' in {value} at line {line_of(start)}")
                    words.append(stream[index][1])
                    index += 1
                if index < len(stream) and stream[index][1] == ';':
                    index += 1
                parent.attributes[value] = ' '.join(words)
                continue
            expect('(')
            arguments = []
            while index < len(stream) and stream[index][1] != ')':
                if stream[index][1] in ('{', '}', ';'):
                    raise LibertyError(f"unclosed '(' after {value} at line {line_of(start)}")
                if stream[index][1] != ',':
                    arguments.append(stream[index][1].strip('"'))
                index += 1
            expect(')')
            if index < len(stream) and stream[index][1] == '{':
                index += 1
                group = Group(value, arguments, start)
                statements(group, True)
                if index >= len(stream):
                    raise LibertyError(f"group {value} from line {line_of(start)} is not closed")
                group.end = stream[index][3]
                index += 1
                parent.groups.append(group)
            else:
                parent.attributes.setdefault(value, arguments)
                if index < len(stream) and stream[index][1] == ';':
                    index += 1
        if closing:
            raise LibertyError('a group is not closed at the end of the file')

    root = Group('file', [], 0)
    statements(root, False)
    libraries = [group for group in root.groups if group.kind == 'library']
    if len(libraries) != 1:
        raise LibertyError(f'expected one library group, found {len(libraries)}')
    return libraries[0]


def read_library(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LibertyError(f'cannot read {path}: {error.strerror}') from None
    return text, parse(text)


def cells_of(library):
    cells = [group for group in library.groups if group.kind == 'cell']
    if not cells:
        raise LibertyError('no cell group')
    return cells


def internal_power_groups(cell):
    return [group for group in cell.walk() if group.kind == 'internal_power']


def copy(source, target):
    text, library = read_library(source)
    spans = []
    for cell in cells_of(library):
        spans += [(group.start, group.end) for group in internal_power_groups(cell)]
    if not spans:
        raise LibertyError(f'{source} has no internal_power group to remove')

    # each group goes with the whole lines it stands on
    kept = []
    position = 0
    for start, end in sorted(spans):
        line_start = text.rfind('\n', 0, start) + 1
        if text[line_start:start].strip():
            line_start = start
        line_end = text.find('\n', end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip():
            line_end = end
        kept.append(text[position:line_start])
        position = line_end
    kept.append(text[position:])
    result = ''.join(kept)

    # the copy differs from the source only by those groups
    copied = parse(result)
    for before, after in zip(cells_of(library), cells_of(copied)):
        if internal_power_groups(after):
            raise LibertyError(f'cell {after.arguments[0]} still has internal power in the copy')
        if before.attributes.get('cell_leakage_power') != after.attributes.get('cell_leakage_power'):
            raise LibertyError(f'cell {after.arguments[0]} lost its leakage in the copy')
    Path(target).write_text(result)
    for cell in cells_of(copied):
        print(f'{target}: cell {cell.arguments[0]}, {len(spans)} internal_power groups removed, '
              f'leakage {cell.attributes.get("cell_leakage_power")} kept')


def configured_libraries(config, name):
    try:
        with open(config, 'rb') as channel:
            settings = tomllib.load(channel)
    except OSError as error:
        raise LibertyError(f'cannot read {config}: {error.strerror}') from None
    except tomllib.TOMLDecodeError as error:
        raise LibertyError(f'cannot parse {config}: {error}') from None
    paths = []
    for macro in settings.get('macro', []):
        if name and macro.get('name') != name:
            continue
        views = macro.get('lib')
        if isinstance(views, str):
            paths.append(views)
        elif isinstance(views, dict):
            paths += list(views.values())
    if not paths:
        raise LibertyError(f'{config} names no Liberty of {name}' if name else f'{config} names no macro Liberty')
    return paths


def check(libraries, flow_libraries, configs, name):
    failures = 0
    targets = [(path, 'given') for path in libraries] + [(path, 'flow') for path in flow_libraries]
    for config in configs:
        try:
            targets += [(path, config) for path in configured_libraries(config, name)]
        except LibertyError as error:
            print(f'FAIL {error}')
            failures += 1
    if not targets and not failures:
        print('FAIL no Liberty to check')
        return 1
    for path, origin in targets:
        try:
            _, library = read_library(path)
            for cell in cells_of(library):
                name = cell.arguments[0] if cell.arguments else '?'
                groups = internal_power_groups(cell)
                leakage = cell.attributes.get('cell_leakage_power')
                if groups:
                    print(f'FAIL {path} ({origin}): cell {name} has {len(groups)} internal_power groups')
                    failures += 1
                elif leakage is None:
                    print(f'FAIL {path} ({origin}): cell {name} has no cell_leakage_power')
                    failures += 1
                else:
                    print(f'PASS {path} ({origin}): cell {name} has no internal power, leakage {leakage}')
        except LibertyError as error:
            print(f'FAIL {path} ({origin}): {error}')
            failures += 1
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description='Macro Liberty without internal power.')
    commands = parser.add_subparsers(dest='command', required=True)
    copy_command = commands.add_parser('copy')
    copy_command.add_argument('source')
    copy_command.add_argument('target')
    check_command = commands.add_parser('check')
    check_command.add_argument('--macro')
    check_command.add_argument('--config', action='append', default=[])
    check_command.add_argument('--flow', action='append', default=[])
    check_command.add_argument('libraries', nargs='*')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'copy':
            copy(arguments.source, arguments.target)
            return 0
        return check(arguments.libraries, arguments.flow, arguments.config, arguments.macro)
    except LibertyError as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
