import argparse
import collections
import hashlib
import os
import re
import shlex
import struct
import sys
import xml.etree.ElementTree as ElementTree

TEXT_SUFFIXES = (".lef", ".lib", ".v", ".spef", ".sdc")
GDS_SUFFIX = ".gds"
MANIFEST = "MANIFEST.tsv"

# Lines that differ between two builds of one layout, blanked before any text view is
# compared or digested. The parasitics writer puts the clock time of the extraction
# into *DATE. It is the only line that differed between the hand-offs of releases 2.1
# and 2.2 apart from the ECO's own changes, and between release 2.2's SPEF and the
# working build's sign-off parasitics of the same layout. Every other line counts.
VOLATILE_LINES = {".spef": re.compile(rb'^\*DATE "[^"\n]*"(?=\r?$)', re.M)}

# GDS record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05


class CompareError(Exception):
    pass


def command_line():
    return shlex.join(["python3"] + sys.argv)


# VIEWS OF A FOLDER
def list_views(folder):
    if not os.path.isdir(folder):
        raise CompareError(f"{folder} is not a folder")
    views = []
    for parent, _, names in os.walk(folder, followlinks=True):
        for name in names:
            view = os.path.relpath(os.path.join(parent, name), folder)
            if view != MANIFEST:
                views.append(view)
    return sorted(views)


def view_kind(view):
    if view.endswith(GDS_SUFFIX):
        return "gds"
    if view.endswith(TEXT_SUFFIXES):
        return "text"
    raise CompareError(f"no comparison is defined for a view named {view}")


def read_bytes(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


# TEXT
def text_content(path):
    data = read_bytes(path)
    try:
        data.decode("utf-8")
    except UnicodeDecodeError as error:
        raise CompareError(f"{path} is not text (byte {error.start})")
    for suffix, pattern in VOLATILE_LINES.items():
        if path.endswith(suffix):
            data = pattern.sub(b"", data, count=1)
    return data


def text_digest(path):
    return "text-sha256", hashlib.sha256(text_content(path)).hexdigest()


def short(line, width=100):
    line = line.decode("utf-8").rstrip("\r")
    return line if len(line) <= width else line[:width] + " ..."


def compare_text(base_path, new_path):
    base = text_content(base_path).split(b"\n")
    new = text_content(new_path).split(b"\n")
    if base == new:
        return None
    first = next((index for index, (left, right) in enumerate(zip(base, new)) if left != right), min(len(base), len(new)))
    base_count, new_count = collections.Counter(base), collections.Counter(new)
    only_base = sum((base_count - new_count).values())
    only_new = sum((new_count - base_count).values())
    left = short(base[first]) if first < len(base) else "end of file"
    right = short(new[first]) if first < len(new) else "end of file"
    lines = (f"{only_base} lines only in the base and {only_new} only in the new view" if only_base or only_new
             else "the same lines in another order")
    return f"{lines}, first at line {first + 1}: '{left}' became '{right}'"


# GDS STREAM
# The digest is the sha256 of the stream with the modification and access times of
# BGNLIB and every BGNSTR set to zero. Two streams of one layout written at different
# times then give the same digest, and any other byte still counts.
def gds_digest(path):
    data = bytearray(read_bytes(path))
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise CompareError(f"{path}: record header cut at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise CompareError(f"{path}: bad record of {length} bytes at byte {position}")
        if position == 0 and record != HEADER:
            raise CompareError(f"{path}: not a GDS stream")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise CompareError(f"{path}: time stamp record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise CompareError(f"{path}: no ENDLIB record")
    return "gds-sha256-times-zeroed", hashlib.sha256(data).hexdigest()


# GDS GEOMETRY
def layer_names(path):
    names = {}
    if not path:
        return names
    if path.endswith(".lyp"):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read the layer properties {path}: {error}")
        for entry in root.iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            match = re.match(r"^(\d+)/(\d+)", source or "")
            if name and match:
                names.setdefault((int(match.group(1)), int(match.group(2))), name)
        return names
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read the layer map {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
            name = f"{words[1]} label" if words[0] == "NAME" else words[0]
            names.setdefault((int(words[2]), int(words[3])), name)
    return names


def read_layout(path):
    import klayout.db as db
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout


def flat_counts(layout):
    import klayout.db as db
    top = layout.top_cell()
    multiplicity = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity[index]
        if count:
            for instance in layout.cell(index).each_inst():
                multiplicity[instance.cell_index] += count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, count in multiplicity.items():
            cell_shapes = layout.cell(index).shapes(layer)
            shapes += count * cell_shapes.size()
            texts += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def flat_texts(layout, key):
    import klayout.db as db
    found = collections.Counter()
    layer = layout.find_layer(*key)
    if layer is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Polygons are compared flat, in tiles on every core, which takes about a minute for
# the top. Texts are not polygons, so each label layer is compared as a set of string
# and position.
def compare_layouts(base_path, new_path):
    import klayout.db as db
    base, new = read_layout(base_path), read_layout(new_path)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ: {base.dbu} and {new.dbu} um")
    if base.top_cell().name != new.top_cell().name:
        raise CompareError(f"top cells differ: {base.top_cell().name} and {new.top_cell().name}")
    base_counts, new_counts = flat_counts(base), flat_counts(new)
    keys = sorted(set(base_counts) | set(new_counts))

    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = int(os.environ.get("COMPARE_THREADS", os.cpu_count() or 1))
    processor.tile_size(200.0, 200.0)
    differences = {}
    for number, key in enumerate(keys):
        for tag, layout in (("base", base), ("new", new)):
            layer = layout.find_layer(*key)
            if layer is None:
                layer = layout.layer(*key)
            processor.input(f"{tag}{number}", layout.top_cell().begin_shapes_rec(layer))
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        processor.queue(f"_output(xor{number}, base{number} ^ new{number})")
    processor.execute("layer XOR")

    results = []
    for key in keys:
        region = differences[key].merged()
        base_shapes, base_texts = base_counts.get(key, (0, 0))
        new_shapes, new_texts = new_counts.get(key, (0, 0))
        text_changes = 0
        if base_texts or new_texts:
            base_set, new_set = flat_texts(base, key), flat_texts(new, key)
            text_changes = sum(((base_set - new_set) + (new_set - base_set)).values())
        results.append({"key": key, "area": region.area() * base.dbu * base.dbu, "polygons": region.count(),
                        "texts": text_changes, "shapes": (base_shapes, new_shapes),
                        "only": None if key in base_counts and key in new_counts else ("base" if key in base_counts else "new")})
    return base.top_cell().name, base.dbu, results


def layer_label(key, names):
    return f"{key[0]}/{key[1]} ({names.get(key, 'not in the layer map')})"


def changed(result):
    return result["area"] > 0 or result["texts"] > 0 or result["only"] is not None


# MODES
def digest_folder(arguments):
    failures = 0
    rows = []
    try:
        views = list_views(arguments.folder)
    except CompareError as error:
        print(f"failed {arguments.folder}: {error}")
        return 1
    for view in views:
        path = os.path.join(arguments.folder, view)
        try:
            method, digest = gds_digest(path) if view_kind(view) == "gds" else text_digest(path)
        except CompareError as error:
            print(f"failed {view}: {error}")
            failures += 1
            continue
        rows.append(f"{view}\t{method}\t{digest}")
    source = f"{arguments.source}, written by " if arguments.source else ""
    with open(arguments.out + ".new", "w") as handle:
        handle.write(f"# {source}{command_line()}\n")
        handle.write("view\tmethod\tdigest\n")
        handle.write("".join(row + "\n" for row in rows))
    os.replace(arguments.out + ".new", arguments.out)
    print(f"digest: {len(rows)} views of {arguments.folder} in {arguments.out}, {failures} could not be read")
    return 1 if failures or not rows else 0


def read_table(path):
    rows = {}
    header = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise CompareError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        if fields[0] in rows:
            raise CompareError(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = " ".join(fields[1:])
    if header is None:
        raise CompareError(f"{path} holds no table")
    return header, rows


# BENCH-SIDE FIGURES
# A release that changes only the testbench reruns the sign-off's simulations on the same
# layouts, so the figures below may change. Each change is listed and counted but does
# not fail the comparison. RUN stands for the name of a sign-off run and * for the rest
# of a name. The workload run is kept out, since the power and every bench_* figure
# come from it, and so is every project check. An item or a note may also come or go
# with a test, while a check's status and a figure must stay in both tables.
BENCH_SIDE = (
    ("RUN.check.bench.item.*", "the testbench's runs, their clocks and resets"),
    ("RUN.check.gatesim.item.*", "the tests rerun on the synthesized and final netlists"),
    ("RUN.check.coverage.item.*", "the lines and branches that the tests reach"),
    ("RUN.figure.lines_percent", "line coverage of the tests"),
    ("RUN.figure.branches_percent", "branch coverage of the tests"),
    ("RUN.check.mutants.item.*", "the mutants that the tests catch"),
    ("RUN.check.mutants.note.*", "the mutants that survive the tests"),
    ("RUN.figure.mutants_percent", "the mutant score of the tests"),
    ("RUN.figure.control_mutants_percent", "the control mutant score of the tests"),
    ("RUN.check.bench.status", "the verdict of the testbench's runs"),
    ("RUN.check.gatesim.status", "the verdict of the netlist tests"),
    ("RUN.check.coverage.status", "the verdict on coverage"),
    ("RUN.check.mutants.status", "the verdict on the mutants"),
)
BENCH_KEPT = (
    ("RUN.check.bench.item.run/test=workload", "the workload run, which gives the power and the bench_* figures"),
)


def name_pattern(patterns):
    expressions = [re.escape(pattern).replace("RUN", "[a-z0-9_]+").replace(r"\*", ".+") for pattern, _ in patterns]
    return re.compile("|".join(expressions))


BENCH_SIDE_NAMES = name_pattern(BENCH_SIDE)
BENCH_KEPT_NAMES = name_pattern(BENCH_KEPT)
COMES_AND_GOES = re.compile(r"^[a-z0-9_]+\.check\.[a-z]+\.(item|note)\.")


# RENEWED RECORDS
# runs/signoff.csv was recorded again from the narrow top's released layout, whose rows
# had come from the layout before its cfg_data[25] delay cells. The record check's items
# of these figures then name another recorded value, while the measured value that
# opens the item must stay as released.
RENEWED_RECORDS = re.compile(r"rxdsp_top_narrow\.check\.record\.item\.(cell_area_um2|hold_slack_ns|setup_slack_ns|wire_length_um)")


def renewed_record(name, base_text, new_text):
    if not RENEWED_RECORDS.fullmatch(name):
        return False
    base_measured, _, base_rest = base_text.partition(", recorded as ")
    new_measured, _, new_rest = new_text.partition(", recorded as ")
    return bool(base_rest and new_rest) and base_measured == new_measured


# LOCKED FILES
# The lock check's items count the locked files and the locked pending rows. The lock
# holds the specification's model and limits, and since release 3.1 no longer the
# testbench and its pending list, so these items change with the lock and not with the
# design. The check's status must stay as released.
LOCK_SIDE = re.compile(r"[a-z0-9_]+\.check\.lock\.item\.(files|pending)")


def bench_side(name, in_both):
    if not BENCH_SIDE_NAMES.fullmatch(name) or BENCH_KEPT_NAMES.fullmatch(name):
        return False
    return in_both or COMES_AND_GOES.match(name) is not None


def compare_tables(arguments):
    try:
        base_header, base = read_table(arguments.base)
        new_header, new = read_table(arguments.new)
    except CompareError as error:
        print(f"failed {arguments.what}: {error}")
        return 1
    if base_header != new_header:
        print(f"failed {arguments.what}: the columns differ, {' '.join(base_header)} against {' '.join(new_header)}")
        return 1
    counts = collections.Counter()
    for name in sorted(set(base) | set(new)):
        if name not in new:
            kind, line = "missing", f"missing {name}: '{base[name]}' in {arguments.base}, nothing in {arguments.new}"
        elif name not in base:
            kind, line = "extra", f"extra {name}: '{new[name]}' in {arguments.new}, nothing in {arguments.base}"
        elif base[name] != new[name]:
            kind, line = "differ", f"differs {name}: '{base[name]}' in {arguments.base}, '{new[name]}' in {arguments.new}"
        else:
            counts["equal"] += 1
            continue
        if arguments.bench_changes and bench_side(name, kind == "differ"):
            kind, line = "bench", f"bench change: {line}"
        elif kind == "differ" and renewed_record(name, base[name], new[name]):
            kind, line = "renewed", f"record renewed: {line}"
        elif LOCK_SIDE.fullmatch(name) and (kind != "extra" or new[name].startswith("pass ")):
            kind, line = "lock", f"lock change: {line}"
        print(line)
        counts[kind] += 1
    total = sum(counts.values())
    bench = f"{counts['bench']} changed by the bench, " if arguments.bench_changes else ""
    renewed = f"{counts['renewed']} records renewed, " if counts["renewed"] else ""
    lock = f"{counts['lock']} changed with the lock, " if counts["lock"] else ""
    print(f"{arguments.what}: {counts['differ']} differ, {counts['missing']} missing, {counts['extra']} extra, "
          f"{bench}{renewed}{lock}{counts['equal']} equal, of {total}")
    return 0 if counts["equal"] + counts["bench"] + counts["renewed"] + counts["lock"] == total and total else 1


def compare_folders(arguments):
    counts = collections.Counter()
    try:
        names = layer_names(arguments.names)
        base_views, new_views = list_views(arguments.base), list_views(arguments.new)
    except CompareError as error:
        print(f"failed: {error}")
        return 1
    for view in sorted(set(base_views) | set(new_views)):
        if view not in new_views or view not in base_views:
            folder = arguments.new if view not in new_views else arguments.base
            print(f"missing {view}: not in {folder}")
            counts["missing"] += 1
            continue
        base_path, new_path = os.path.join(arguments.base, view), os.path.join(arguments.new, view)
        try:
            if view_kind(view) == "text":
                difference = compare_text(base_path, new_path)
            else:
                top, dbu, results = compare_layouts(base_path, new_path)
                print(f"view {view}: top cell {top}, database unit {dbu} um, {len(results)} layers")
                for result in results:
                    where = f", only in the {result['only']} view" if result["only"] else ""
                    print(f"layer {view} {layer_label(result['key'], names)}: XOR {result['area']:.4f} um2 in "
                          f"{result['polygons']} polygons, {result['texts']} labels differ, "
                          f"shapes {result['shapes'][0]} and {result['shapes'][1]}{where}")
                moved = [f"{layer_label(result['key'], names)} {result['area']:.4f} um2"
                         + (f" and {result['texts']} labels" if result["texts"] else "")
                         for result in results if changed(result)]
                difference = f"{len(moved)} of {len(results)} layers differ: {', '.join(moved)}" if moved else None
        except CompareError as error:
            print(f"failed {view}: {error}")
            counts["failed"] += 1
            continue
        if difference:
            print(f"differs {view}: {difference}")
            counts["differ"] += 1
        else:
            print(f"equal {view}")
            counts["equal"] += 1
    total = sum(counts.values())
    print(f"views: {counts['differ']} differ, {counts['missing']} missing, {counts['failed']} could not be compared, "
          f"{counts['equal']} equal, of {total} in {arguments.base} and {arguments.new}")
    return 0 if counts["equal"] == total and total else 1


def compare_masks(arguments):
    try:
        names = layer_names(arguments.names)
        top, _, results = compare_layouts(arguments.before, arguments.after)
    except CompareError as error:
        print(f"masks: FAIL {error}")
        return 1
    print(f"masks: {top}, {arguments.before} against {arguments.after}")
    same = []
    for result in results:
        label = layer_label(result["key"], names)
        before, after = result["shapes"]
        if changed(result):
            where = f", only {'before' if result['only'] == 'base' else 'after'}" if result["only"] else ""
            labels = f", {result['texts']} labels differ" if result["texts"] else ""
            print(f"masks: {top} {label}: XOR {result['area']:.4f} um2 in {result['polygons']} polygons{labels}, "
                  f"shapes {before} and {after}{where}")
        else:
            same.append(label)
            if before != after:
                print(f"masks: {top} {label}: XOR 0 um2, shapes {before} and {after} (the shapes added or taken away lie within others)")
    print(f"masks: {top}, {len(results) - len(same)} of {len(results)} layers differ")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    digest = modes.add_parser("digest")
    digest.add_argument("folder")
    digest.add_argument("--out", required=True)
    digest.add_argument("--source", default="")
    table = modes.add_parser("table")
    table.add_argument("what")
    table.add_argument("base")
    table.add_argument("new")
    table.add_argument("--bench-changes", action="store_true")
    views = modes.add_parser("views")
    views.add_argument("base")
    views.add_argument("new")
    views.add_argument("--names", default="")
    masks = modes.add_parser("masks")
    masks.add_argument("before")
    masks.add_argument("after")
    masks.add_argument("--names", default="")
    arguments = parser.parse_args()
    handlers = {"digest": digest_folder, "table": compare_tables, "views": compare_folders, "masks": compare_masks}
    sys.exit(handlers[arguments.mode](arguments))


main()
