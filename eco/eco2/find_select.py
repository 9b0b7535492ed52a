#!/usr/bin/env python3
"""Lists the nets of a netlist that equal a decode of APB input ports, by simulation."""
import re
import sys

# Usage: find_select.py NETLIST LIBERTY OUT
# The function sought is "apb_paddr[11:2] is zero" (the ID register's select), over the
# address ports and apb_pwrite, apb_psel and apb_penable, all 2^13 input values. A net
# qualifies when its logic cone, through any cells, reaches only those ports.

PORTS = [f"apb_paddr[{bit}]" for bit in range(2, 12)] + ["apb_pwrite", "apb_psel", "apb_penable"]
OUTPUT_PINS = {"X", "Y"}


def cell_functions(liberty):
    text = open(liberty).read()
    functions = {}
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)
    for index in range(1, len(parts), 2):
        name, body = parts[index], parts[index + 1]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and pin.group(1) in OUTPUT_PINS:
                expression = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(name, {})[pin.group(1)] = expression
    return functions


def main(netlist, liberty, out):
    functions = cell_functions(liberty)
    text = open(netlist).read()
    drivers = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        if master not in functions:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        for pin, expression in functions[master].items():
            if pin in pins:
                drivers[pins[pin]] = (name, expression, pins)

    count = len(PORTS)
    mask = (1 << (1 << count)) - 1
    values = {}
    for index, port in enumerate(PORTS):
        value = 0
        for word in range(1 << count):
            if (word >> index) & 1:
                value |= 1 << word
        values[port] = value

    sys.setrecursionlimit(10000)
    unknown = object()

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if depth > 16 or net not in drivers:
            values[net] = unknown
            return unknown
        name, expression, pins = drivers[net]
        inputs = {}
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if re.search(r"\b" + pin + r"\b", expression):
                result = evaluate(source, depth + 1)
                if result is unknown:
                    values[net] = unknown
                    return unknown
                inputs[pin] = result
        values[net] = eval(expression, {}, inputs) & mask
        return values[net]

    target = 0
    for word in range(1 << count):
        if word & 0x3FF == 0:
            target |= 1 << word

    found = []
    for net in sorted(drivers):
        if net in PORTS:
            continue
        if evaluate(net) is not unknown and values[net] == target:
            found.append(net)
    with open(out, "w") as channel:
        channel.write("".join(f"{net}\n" for net in found))
    print(f"find_select: {len(found)} nets equal the ID select: {' '.join(found)}")
    if not found:
        sys.exit(1)


if __name__ == "__main__":
    main(*sys.argv[1:4])
