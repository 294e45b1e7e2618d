#!/usr/bin/env python3
# ============================================================================
# tie_pins.py : tie pins of block instances low in a netlist
# ============================================================================
# Each argument is MODULE.PIN. Every instance of MODULE in the netlist on
# stdin gets its PIN connection replaced by zeros of the same width. A
# pattern that matches no connection, or a connection whose width is not
# written out bit by bit, stops the script.

import re
import sys

BIT = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?$")
RANGE = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$")
CONSTANT = re.compile(r"^(\d+)'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def width(expression):
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        return sum(width(part) for part in split_top(text[1:-1]))
    if CONSTANT.match(text):
        return int(CONSTANT.match(text).group(1))
    if RANGE.match(text):
        high, low = map(int, RANGE.match(text).groups())
        return abs(high - low) + 1
    if BIT.match(text):
        return 1
    raise ValueError(f"width of '{text}' is not written out")


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced parentheses")


def main():
    text = sys.stdin.read()
    for pattern in sys.argv[1:]:
        module, _, pin = pattern.partition(".")
        if not module or not pin:
            sys.exit(f"tie_pins.py: '{pattern}' is not MODULE.PIN")
        instance = re.compile(r"(?m)^\s*" + re.escape(module) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
        connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
        tied = 0
        position = 0
        while True:
            found = instance.search(text, position)
            if not found:
                break
            end = closing(text, found.end() - 1)
            body = text[found.end():end]
            match = connection.search(body)
            if match:
                open_at = found.end() + match.end() - 1
                close_at = closing(text, open_at)
                try:
                    bits = width(text[open_at + 1:close_at])
                except ValueError as error:
                    sys.exit(f"tie_pins.py: {found.group(1)}.{pin}: {error}")
                zeros = f"{{{bits}{{1'b0}}}}"
                text = text[:open_at + 1] + zeros + text[close_at:]
                end = closing(text, found.end() - 1)
                tied += 1
            position = end
        if not tied:
            sys.exit(f"tie_pins.py: no instance of {module} connects {pin}")
        print(f"tie_pins.py: {pattern} tied low on {tied} instances", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
