"""Compares the outline and pins of two LEF abstracts of one block: SIZE, and each
pin's direction, use and port shapes. Exits 1 on any difference."""
import re
import sys


def read(path):
    text = open(path).read()
    macros = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if size is None:
            sys.exit(f"{path}: {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
            pin_body = pin.group(2)
            direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
            use = re.search(r"USE\s+(\S+)", pin_body)
            shapes = []
            layer = None
            for line in pin_body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(x) for x in words[1:5])))
            pins[pin.group(1)] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
        macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
    if not macros:
        sys.exit(f"{path}: no MACRO")
    return macros


def main():
    base, new = read(sys.argv[1]), read(sys.argv[2])
    faults = 0
    for name in sorted(set(base) | set(new)):
        if name not in base or name not in new:
            print(f"{name}: only in {'the new view' if name in new else 'the base view'}")
            faults += 1
            continue
        (base_size, base_pins), (new_size, new_pins) = base[name], new[name]
        if base_size != new_size:
            print(f"{name}: size {base_size} became {new_size}")
            faults += 1
        for pin in sorted(set(base_pins) | set(new_pins)):
            if base_pins.get(pin) != new_pins.get(pin):
                print(f"{name}: pin {pin} differs")
                faults += 1
        shapes = sum(len(entry[2]) for entry in new_pins.values())
        print(f"{name}: size {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins, {shapes} pin shapes")
    print(f"compare: {faults} differences between {sys.argv[1]} and {sys.argv[2]}")
    sys.exit(1 if faults else 0)


main()
