"""Timing arcs of the cell in a Liberty view, listed per pin or counted."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        yield string if string is not None else (punctuation or word)


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("Liberty text ends inside a group")
        token = stream[index]
        index += 1
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}'")
        return token

    def statement(parent):
        name = take()
        following = take()
        if following == ':':
            value = []
            while stream[index] != ';':
                value.append(take())
            take(';')
            parent.attributes[name] = unquote(' '.join(value))
            return
        if following != '(':
            raise ValueError(f"unexpected '{following}' after '{name}'")
        arguments = []
        while stream[index] != ')':
            token = take()
            if token != ',':
                arguments.append(unquote(token))
        take(')')
        if index < len(stream) and stream[index] == '{':
            take('{')
            group = Group(name, arguments)
            while stream[index] != '}':
                statement(group)
            take('}')
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index] == ';':
                take(';')
            parent.attributes.setdefault(name, arguments)

    root = Group('root', [])
    while index < len(stream):
        statement(root)
    return root


def first_value(timing, table):
    for group in timing.find(table):
        values = group.attributes.get('values')
        if values:
            return values[0].split(',')[0].strip()
    return None


def cell_pins(path):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = root.find('library')
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    cells = libraries[0].find('cell')
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell group")
    pins = list(cells[0].find('pin'))
    for bus in cells[0].find('bus'):
        pins.extend(bus.find('pin'))
    return cells[0].arguments[0], pins


def arcs(pin):
    for timing in pin.find('timing'):
        yield {
            'type': timing.attributes.get('timing_type', 'combinational'),
            'related': timing.attributes.get('related_pin'),
            'rise': first_value(timing, 'cell_rise') or first_value(timing, 'rise_constraint'),
            'fall': first_value(timing, 'cell_fall') or first_value(timing, 'fall_constraint'),
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--count', nargs=2, metavar=('BUS', 'CLOCK'),
                        help='print the number of arcs on the pins of BUS related to CLOCK')
    parser.add_argument('views', nargs='+')
    options = parser.parse_args()

    for path in options.views:
        cell, pins = cell_pins(path)
        if options.count:
            bus, clock = options.count
            members = [pin for pin in pins if pin.arguments[0].startswith(bus + '[')]
            if not members:
                raise SystemExit(f"{path}: no pins of {bus} in cell {cell}")
            print(sum(1 for pin in members for arc in arcs(pin) if arc['related'] == clock))
            continue
        print(f"{path} (cell {cell})")
        for pin in pins:
            listed = [f"{arc['type']} from {arc['related'] or '-'} {arc['rise']}/{arc['fall']}"
                      for arc in arcs(pin)]
            print(f"  {pin.arguments[0]:14s} {pin.attributes.get('direction', '?'):6s} "
                  f"{'; '.join(listed) if listed else 'no arcs'}")


if __name__ == '__main__':
    main()
