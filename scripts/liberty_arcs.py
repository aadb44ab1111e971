#!/usr/bin/env python3
# Timing arcs of the hand-off Liberty views
#
# For each view given as LEVEL=FILE, list the signal pins that no timing arc
# touches: a pin counts as timed where it holds a timing() group or where a
# timing group of another pin names it as related_pin (a clock port). The
# check fails on any such pin that is not one of the level's unread offset
# bits below, and on a view that is missing, holds no cell or cannot be
# parsed.

import argparse
import re
import sys
from pathlib import Path

# Input bits that the engine does not read, by the engine's interface
# description (Interface of the design-memory engine): the byte offset of an
# AXI4-Lite address (section "AXI4-Lite", bits [1:0] are ignored), and the
# bits of each operand's 32-bit offset within the user memory above the 13
# that the engine addresses (section "Operand", field [31:0]). The
# sequencer receives the operation stream as the top does.
UNREAD = {
    "mme_top": [f"op_data[{bit}]" for bit in list(range(13, 32)) + list(range(109, 128))]
               + [f"s_axi_{channel}addr[{bit}]" for channel in ("aw", "ar") for bit in (0, 1)],
    "mme_seq": [f"op_data[{bit}]" for bit in list(range(13, 32)) + list(range(109, 128))],
    "mme_bank": [],
}
SUPPLIES = {"VDD", "VSS"}


class LibertyError(Exception):
    pass


# Split a Liberty file into groups: (kind, name, attributes, children)
def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{};:()]|[^\s{};:()"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = [], []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            head = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes.append((head, " ".join(value).strip('"')))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while position < len(tokens) and tokens[position] != ")":
                    arguments.append(tokens[position])
                    position += 1
                position += 1
                argument = " ".join(arguments).strip('"')
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(head, argument))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                    attributes.append((head, argument))
                else:
                    attributes.append((head, argument))
            else:
                raise LibertyError(f"unexpected '{tokens[position]}' after '{head}'")
        if kind == "file":
            return (kind, name, attributes, children)
        raise LibertyError(f"group {kind}({name}) is not closed")

    top = group("file", "")
    if not top[3] or top[3][0][0] != "library":
        raise LibertyError("no library group")
    return top[3][0]


def walk(node, kinds):
    for child in node[3]:
        if child[0] in kinds:
            yield child
        yield from walk(child, kinds)


# The cell's signal pins, and the pins that its timing groups touch
def arcs(path):
    library = parse(Path(path).read_text())
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}
    timed = set()
    for pin in walk(cell, {"pin"}):
        if pin[1] in SUPPLIES:
            continue
        direction = dict(pin[2]).get("direction", "")
        timings = [child for child in pin[3] if child[0] == "timing"]
        pins[pin[1]] = direction
        if timings:
            timed.add(pin[1])
        for timing in timings:
            for key, value in timing[2]:
                if key == "related_pin":
                    timed.update(value.split())
    if not pins:
        raise LibertyError("no signal pins")
    return cell[1], pins, timed


def check(level, path, show):
    if not Path(path).is_file():
        print(f"liberty_arcs: FAIL {level} {path}: missing")
        return False
    try:
        cell, pins, timed = arcs(path)
    except LibertyError as error:
        print(f"liberty_arcs: FAIL {level} {path}: cannot be read: {error}")
        return False
    unread = UNREAD.get(level)
    if unread is None:
        print(f"liberty_arcs: FAIL {level} {path}: no list of unread bits for this level")
        return False
    without = sorted(pin for pin in pins if pin not in timed)
    stray = [pin for pin in without if pin not in set(unread)]
    verdict = "FAIL" if stray else "PASS"
    print(f"liberty_arcs: {verdict} {level} {path}: cell {cell}, {len(without)} of {len(pins)} signal pins"
          f" without an arc, {len(without) - len(stray)} of them unread offset bits, {len(stray)} others")
    for pin in (stray if not show else without):
        note = "unread offset bit" if pin not in stray else "not an unread bit"
        print(f"  {pins[pin]:<7} {pin:<24} {note}")
    return not stray


def main():
    parser = argparse.ArgumentParser(description="List the pins of Liberty views that no timing arc touches.")
    parser.add_argument("views", nargs="+", help="LEVEL=FILE")
    parser.add_argument("--all", action="store_true", help="list the unread bits too")
    arguments = parser.parse_args()
    ok = True
    for item in arguments.views:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"liberty_arcs: FAIL expected LEVEL=FILE, got {item}")
        ok = check(level, path, arguments.all) and ok
    print(f"liberty_arcs: {'PASS' if ok else 'FAIL'} {len(arguments.views)} views")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
