#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

POWER_GROUPS = {"internal_power", "leakage_power", "power_lut_template"}
POWER_ATTRIBUTES = {"cell_leakage_power", "default_cell_leakage_power", "default_leakage_power_density"}

TOKEN = re.compile(
    r'(?P<space>\s+|\\\n)|(?P<comment>/\*.*?\*/|//[^\n]*)|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[(){};:,])|(?P<word>[^\s(){};:,"]+)',
    re.S,
)


class Node:
    def __init__(self, name, args, start):
        self.name = name
        self.args = args
        self.start = start
        self.end = start
        self.children = []
        self.value = None


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start(), match.end()


def parse(text):
    stream = list(tokens(text))
    root = Node("root", "", 0)
    stack = [root]
    position = 0
    while position < len(stream):
        kind, word, start, _ = stream[position]
        if word == "}":
            stack[-1].end = stream[position][3]
            stack.pop()
            position += 1
            if position < len(stream) and stream[position][1] == ";":
                stack[-1].children[-1].end = stream[position][3]
                position += 1
            continue
        node = Node(word, "", start)
        position += 1
        if stream[position][1] == ":":
            value = []
            position += 1
            while stream[position][1] not in (";", "}") and not _starts_statement(stream, position):
                value.append(stream[position][1])
                position += 1
            node.value = " ".join(value)
            if stream[position][1] == ";":
                position += 1
            node.end = stream[position - 1][3]
            stack[-1].children.append(node)
            continue
        if stream[position][1] != "(":
            raise ValueError(f"unexpected '{stream[position][1]}' after '{word}' at offset {start}")
        depth = 0
        args = []
        while True:
            token = stream[position][1]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if depth == 0 and token == ")":
                position += 1
                break
            if not (depth == 1 and token == "("):
                args.append(token)
            position += 1
        node.args = " ".join(args)
        stack[-1].children.append(node)
        if position < len(stream) and stream[position][1] == "{":
            stack.append(node)
            position += 1
        else:
            if position < len(stream) and stream[position][1] == ";":
                position += 1
            node.end = stream[position - 1][3]
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def _starts_statement(stream, position):
    # A simple attribute without its semicolon ends where the next one starts on a new word.
    return position + 1 < len(stream) and stream[position][0] == "word" and stream[position + 1][1] == ":"


def canonical(node, skip=()):
    if node.value is not None:
        return f"{node.name}:{node.value}"
    kept = [child for child in node.children if child.name not in skip]
    inner = ";".join(sorted(canonical(child, skip) for child in kept))
    return f"{node.name}({node.args}){{{inner}}}"


def timing_arcs(root):
    arcs = Counter()

    def walk(node, path):
        for child in node.children:
            if child.name == "timing":
                arcs["/".join(path) + " " + canonical(child)] += 1
            elif child.value is None:
                walk(child, path + [f"{child.name}({child.args})"])

    walk(root, [])
    return arcs


def power_items(root):
    found = []

    def walk(node):
        for child in node.children:
            if child.name in POWER_GROUPS or child.name in POWER_ATTRIBUTES:
                found.append(child)
            elif child.value is None:
                walk(child)

    walk(root)
    return found


def strip(text):
    pieces = []
    cursor = 0
    for item in sorted(power_items(parse(text)), key=lambda node: node.start):
        start, end = item.start, item.end
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        if not text[line_start:start].strip() and not text[end:line_end].strip():
            start, end = line_start, line_end + 1
        pieces.append(text[cursor:start])
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces)


def check(source_text, copy_text, name):
    source = parse(source_text)
    copy = parse(copy_text)
    expected = timing_arcs(source)
    found = timing_arcs(copy)
    faults = []
    if not expected:
        faults.append("the source has no timing arc")
    for arc, count in (expected - found).items():
        faults.append(f"missing {count}x {arc[:160]}")
    for arc, count in (found - expected).items():
        faults.append(f"added {count}x {arc[:160]}")
    for item in power_items(copy):
        faults.append(f"power item left: {item.name}({item.args})")
    power = POWER_GROUPS | POWER_ATTRIBUTES
    if not faults and canonical(source, power) != canonical(copy, power):
        faults.append("content other than power groups differs")
    for fault in faults:
        print(f"{name}: {fault}", file=sys.stderr)
    if not faults:
        print(f"{name}: {sum(expected.values())} timing arcs kept, no power group left")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Copy a fakeram Liberty file without its power groups and check its timing arcs.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--check", action="store_true", help="only compare an existing copy with its source")
    options = parser.parse_args()
    with open(options.source) as handle:
        source_text = handle.read()
    if not options.check:
        with open(options.copy, "w") as handle:
            handle.write(strip(source_text))
    with open(options.copy) as handle:
        copy_text = handle.read()
    return 0 if check(source_text, copy_text, options.copy) else 1


if __name__ == "__main__":
    sys.exit(main())
