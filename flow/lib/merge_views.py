import fnmatch
import os
import re
import sys

# One view of the block from its func, ideal and shift views: the func view as written,
# the asynchronous pins' timing groups taken from the ideal view, and from the shift view
# every timing group related to the test clock and the test clock pin itself. Templates
# of the added tables are renamed.
TEST_CLOCK = "test_clk"


class Group:
    def __init__(self, header):
        self.header = header
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind() == kind]

    def kind(self):
        return self.header.split("(", 1)[0].strip()

    def name(self):
        match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return match.group(1) if match else ""

    def lines(self, indent=""):
        text = [indent + self.header]
        for item in self.items:
            if isinstance(item, Group):
                text.extend(item.lines(indent + "  "))
            else:
                text.append(item)
        text.append(indent + "}")
        return text


def read(path):
    root = Group("file {")
    stack = [root]
    for raw in open(path):
        line = raw.rstrip("\n")
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(stripped)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            stack.pop()
            if not stack:
                sys.exit(f"merge_views: unbalanced braces in {path}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"merge_views: unclosed group in {path}")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(libraries[0].groups("cell")) != 1:
        sys.exit(f"merge_views: {path} holds no single library and cell")
    return root, libraries[0], libraries[0].groups("cell")[0]


def pins(cell):
    found = {}
    for group in cell.groups("pin"):
        found[group.name()] = group
    for bus in cell.groups("bus"):
        for group in bus.groups("pin"):
            found[group.name()] = group
    return found


def related(group):
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*related_pin\s*:\s*"([^"]*)"', item)
            if match:
                return match.group(1)
    return None


def rename_templates(group, names):
    for index, item in enumerate(group.items):
        if isinstance(item, Group):
            for old, new in names.items():
                item.header = re.sub(rf"\({old}\)", f"({new})", item.header)
            rename_templates(item, names)


def add_templates(library, cell, prefix):
    names = {}
    position = func_library.items.index(func_cell)
    for template in library.groups("lu_table_template"):
        old = template.name()
        names[old] = f"{prefix}_{old}"
        template.header = template.header.replace(f"({old})", f"({prefix}_{old})")
        func_library.items.insert(position, template)
        position += 1
    for pin in pins(cell).values():
        rename_templates(pin, names)
    return len(names)


func_path, ideal_path, shift_path, out_path = sys.argv[1:5]
async_patterns = os.environ["VIEW_ASYNC_PINS"].split()
func_root, func_library, func_cell = read(func_path)
ideal_root, ideal_library, ideal_cell = read(ideal_path)
shift_root, shift_library, shift_cell = read(shift_path)
templates = add_templates(ideal_library, ideal_cell, "ideal") + add_templates(shift_library, shift_cell, "shift")
func_pins = pins(func_cell)

# ASYNCHRONOUS PINS
ideal_pins = pins(ideal_cell)
replaced = 0
for name, func_pin in func_pins.items():
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in async_patterns):
        continue
    if name not in ideal_pins:
        sys.exit(f"merge_views: pin {name} is not in the ideal view")
    func_pin.items = [item for item in func_pin.items if not (isinstance(item, Group) and item.kind() == "timing")]
    func_pin.items.extend(ideal_pins[name].groups("timing"))
    replaced += 1
unmatched = [pattern for pattern in async_patterns if not fnmatch.filter(func_pins, pattern)]
if unmatched:
    sys.exit(f"merge_views: no pin matches {' '.join(unmatched)}")

# TEST CLOCK ARCS
shift_pins = pins(shift_cell)
if TEST_CLOCK not in func_pins or TEST_CLOCK not in shift_pins:
    sys.exit(f"merge_views: no pin {TEST_CLOCK} in both views")
shift_clock_pin = shift_pins[TEST_CLOCK]
if not any(related(group) == TEST_CLOCK for group in shift_clock_pin.groups("timing")):
    sys.exit(f"merge_views: the shift view has no {TEST_CLOCK} clock")
for container in [func_cell] + func_cell.groups("bus"):
    for index, item in enumerate(container.items):
        if isinstance(item, Group) and item.kind() == "pin" and item.name() == TEST_CLOCK:
            container.items[index] = shift_clock_pin

added = 0
for name, shift_pin in shift_pins.items():
    if name == TEST_CLOCK:
        continue
    arcs = [group for group in shift_pin.groups("timing") if related(group) == TEST_CLOCK]
    if not arcs:
        continue
    if name not in func_pins:
        sys.exit(f"merge_views: pin {name} of the shift view is not in the func view")
    func_pins[name].items.extend(arcs)
    added += len(arcs)
if added == 0:
    sys.exit("merge_views: no test clock arcs in the shift view")

with open(out_path, "w") as out:
    for item in func_root.items:
        out.write("\n".join(item.lines() if isinstance(item, Group) else [item]) + "\n")
print(f"merge_views: {replaced} asynchronous pins from the ideal view, {added} {TEST_CLOCK} arcs "
      f"and {templates} templates added to {out_path}")
