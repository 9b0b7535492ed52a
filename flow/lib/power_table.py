"""Prints a power breakdown of flow/lib/power_breakdown.tcl as tables in reStructuredText."""
import sys

GROUPS = ["clock_network", "registers", "sram", "partitions", "combinational"]
LABELS = {
    "clock_network": "Clock network (tree cells, gates, clock nets)",
    "registers": "Registers (clock pins, data, outputs)",
    "sram": "SRAM macros",
    "partitions": "Lanes (each as its own run)",
    "combinational": "Combinational logic",
}


def read(path):
    values, groups, units = {}, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "group":
            groups[fields[1]] = (int(fields[2]),) + tuple(float(x) for x in fields[3:])
        elif fields[0] == "unit":
            units[fields[1]] = [float(x) for x in fields[2:]]
        elif len(fields) == 2:
            values[fields[0]] = fields[1]
        else:
            sys.exit(f"{path}: line not understood: {line.strip()}")
    for key in ["level", "total_mw", "flops", "gated_flops", "clock_switched_cap_pf_per_cycle"]:
        if key not in values:
            sys.exit(f"{path}: no {key}")
    if set(groups) != set(GROUPS):
        sys.exit(f"{path}: groups {sorted(groups)}")
    return values, groups, units


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    values, groups, units = read(sys.argv[1])
    print(f"{values['level']}: {float(values['total_mw']):.2f} mW of its own cells")
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage, total = groups[group]
        if count == 0:
            continue
        rows.append([LABELS[group], count, f"{internal:.3f}", f"{switching:.3f}", f"{total:.3f}"])
    print(table(["Group", "Cells", "Internal mW", "Switching mW", "Total mW"], rows))
    print(f"Leakage {float(values['leakage_mw']):.4f} mW. Flip-flops {values['flops']}, "
          f"{values['gated_flops']} behind a clock gate ({values['gated_share_pct']} %). "
          f"Clock nets {values['clock_nets']}: {values['clock_net_cap_pf']} pF "
          f"({values['clock_wire_cap_pf']} pF of wire), "
          f"{values['clock_switched_cap_pf_per_cycle']} pF switched per cycle.")
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1])):
        rows.append([unit] + [f"{v:.3f}" for v in entry] + [f"{sum(entry):.3f}"])
    print(table(["Unit", "Clock", "Registers", "SRAM", "Lanes", "Logic", "Total"], rows))


main()
