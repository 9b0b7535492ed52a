#!/usr/bin/env python3
"""Lists the pins whose timing or capacitance differs between two views of a block."""
import re
import sys

# Usage: liberty_changes.py OLD.lib NEW.lib [TOLERANCE_NS]
# Tables are compared at the old table's points, whatever their templates. A pin is listed
# when a delay, transition or constraint moves by more than the tolerance (1 ps by
# default) or its capacitance by more than 1 %.


def blocks(text, keyword):
    found = {}
    for match in re.finditer(r"\n\s*" + keyword + r'\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        found[match.group(1)] = text[start:index]
    return found


def templates(text):
    """Each table template's axes."""
    found = {}
    for name, body in blocks(text, "lu_table_template").items():
        axes = [[float(value) for value in axis.split(",")] for axis in re.findall(r'index_\d\("([^"]*)"\)', body)]
        found[name] = axes
    return found


def arcs(pin_text, axes):
    """Each timing group's tables as (axes, values), keyed by related pin, timing type and kind."""
    tables = {}
    capacitance = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE]+)", pin_text)
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{8}\}", pin_text, re.S):
        body = group.group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        key = (related.group(1) if related else "", kind.group(1) if kind else "")
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", body, re.S):
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r'"([^"]*)"', table.group(3).split("values", 1)[-1])]
            tables.setdefault(key + (table.group(1),), []).append((axes.get(table.group(2), []), rows))
    return (float(capacitance.group(1)) if capacitance else None), tables


def interpolate(axis, values, point):
    """Linear in one axis, extended past its ends."""
    if len(axis) < 2:
        return values[0]
    index = max(1, min(len(axis) - 1, next((i for i, x in enumerate(axis) if x >= point), len(axis) - 1)))
    x0, x1 = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - x0) / (x1 - x0)


def lookup(table, point):
    axes, rows = table
    if len(rows) == 1:
        return interpolate(axes[-1] if axes else [0.0], rows[0], point[-1])
    column = [interpolate(axes[1], row, point[1]) for row in rows]
    return interpolate(axes[0], column, point[0])


def grid(table):
    axes, rows = table
    if len(rows) == 1:
        return [(value,) for value in (axes[-1] if axes else [0.0])]
    return [(first, second) for first in axes[0] for second in axes[1]]


def main(old_path, new_path, tolerance=0.001):
    old_text = open(old_path).read()
    new_text = open(new_path).read()
    old_pins = blocks(old_text, "pin")
    new_pins = blocks(new_text, "pin")
    old_axes = templates(old_text)
    new_axes = templates(new_text)
    changed = 0
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in old_pins or pin not in new_pins:
            print(f"{pin}: only in {'the new' if pin in new_pins else 'the old'} view")
            changed += 1
            continue
        old_cap, old_arcs = arcs(old_pins[pin], old_axes)
        new_cap, new_arcs = arcs(new_pins[pin], new_axes)
        lines = []
        if old_cap and new_cap and abs(new_cap - old_cap) > 0.01 * old_cap:
            lines.append(f"capacitance {old_cap * 1000:.1f} to {new_cap * 1000:.1f} fF")
        for key in sorted(set(old_arcs) | set(new_arcs)):
            if key not in old_arcs or key not in new_arcs:
                lines.append(f"{' '.join(key)} only in {'the new' if key in new_arcs else 'the old'} view")
                continue
            # The new table is read at the old table's points
            moves = [lookup(new_table, point) - lookup(old_table, point)
                     for old_table, new_table in zip(old_arcs[key], new_arcs[key]) for point in grid(old_table)]
            if moves and max(abs(move) for move in moves) > tolerance:
                lines.append(f"{' '.join(key)} moves {min(moves) * 1000:+.0f} to {max(moves) * 1000:+.0f} ps")
        if lines:
            changed += 1
            print(f"{pin}: " + "; ".join(lines))
    print(f"liberty_changes: {changed} pins differ beyond {tolerance * 1000:g} ps or 1 % of capacitance")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], *(float(value) for value in sys.argv[3:4]))
