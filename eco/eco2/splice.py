#!/usr/bin/env python3
"""Takes the new wires of the routed nets into the edited layout's DEF."""
import re
import sys


def net_entries(path):
    """The NETS section's entries by net name, and the file's lines around them."""
    text = open(path).read()
    head, rest = text.split("\nNETS ", 1)
    count_line, rest = rest.split("\n", 1)
    body, tail = rest.split("\nEND NETS", 1)
    entries = {}
    order = []
    for entry in re.split(r"\n(?=\s*- )", body.strip("\n")):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return head, "NETS " + count_line, order, entries, "END NETS" + tail


def main(edited, routed, nets_file, kept_file, out):
    nets = [line.strip() for line in open(nets_file) if line.strip()]
    kept = {}
    for line in open(kept_file):
        if line.strip():
            fields = line.replace("{", "").replace("}", "").split()
            name, via, layer, x, y = fields[:5]
            kept.setdefault(name, []).append(f"      NEW {layer} ( {x} {y} ) {via}")

    head, count_line, order, entries, tail = net_entries(edited)
    _, _, _, routed_entries, _ = net_entries(routed)
    for name in nets:
        if name not in entries or name not in routed_entries:
            sys.exit(f"splice: net {name} missing from one of the DEFs")
        if "+ ROUTED" in entries[name]:
            sys.exit(f"splice: net {name} still has wires in {edited}")
        entry = routed_entries[name].rstrip()
        if "+ ROUTED" not in entry:
            sys.exit(f"splice: net {name} was not routed")
        if not entry.endswith(";"):
            sys.exit(f"splice: entry of {name} does not end with ';'")
        if name in kept:
            entry = entry[:-1].rstrip() + "\n" + "\n".join(kept.pop(name)) + " ;"
        entries[name] = entry
    if kept:
        sys.exit(f"splice: kept vias of nets not routed: {sorted(kept)}")

    with open(out, "w") as channel:
        channel.write(head + "\n" + count_line + "\n")
        channel.write("\n".join(entries[name] for name in order) + "\n")
        channel.write(tail)
    print(f"splice: {len(nets)} nets taken from {routed}")


if __name__ == "__main__":
    main(*sys.argv[1:6])
