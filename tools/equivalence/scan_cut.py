#!/usr/bin/env python3
import argparse
import re
import sys


def closing(text, start):
    """Index of the parenthesis that closes the one at start, past escaped names."""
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
    sys.exit("scan_cut: unbalanced parentheses")


def drop_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"scan_cut: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"scan_cut: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # A dropped output stays as a wire, so that the cells that drove it keep their net.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\g<1>wire\g<2>" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"scan_cut: no output declaration of {port}")
    return text


def open_pins(text, cell, pin):
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    pieces = []
    done = 0
    count = 0
    for match in instance.finditer(text):
        end = closing(text, match.end() - 1)
        if match.start() < done:
            continue
        body = text[match.end():end]
        found = connection.search(body)
        if not found:
            continue
        stop = closing(body, found.end() - 1)
        pieces.append(text[done:match.end()] + body[:found.end()] + body[stop:])
        done = end
        count += 1
    if count == 0:
        sys.exit(f"scan_cut: no instance of {cell} with pin {pin}")
    pieces.append(text[done:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--box-pin", action="append", default=[], metavar="CELL/PIN")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if args.port:
        text = drop_ports(text, args.top, args.port)

    for item in args.box_pin:
        cell, pin = item.split("/")
        text, count = open_pins(text, cell, pin)
        print(f"scan_cut: {args.netlist}: {pin} left open on {count} instances of {cell}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
