import argparse
import glob
import json
import os
import re
import shlex
import sys

CHECK_LOGS = ("clock_slow", "clock_fast", "scan_lane", "scan_top", "chains_lane", "chains_top", "gray_slow", "gray_fast",
              "xcheck", "xcheck_netlist_lane", "xcheck_netlist_top", "outline_shapes", "slew_netlist", "loop_latency")

# RELEASES
# Release 2.2 is the 4:1 block, signed off as release 2.1's layouts and as ECO 2, and
# release 3.0 the narrow outline. The RTL-only checks (xcheck, RTL equivalence) run once,
# in the 4:1 block's folder, so the narrow outline's folder has neither.
RELEASES = {
    "2.2": {"runs": ("rxdsp_lane", "rxdsp_top", "rxdsp_lane_eco2", "rxdsp_top_eco2"),
            "checks": (("checks", "checks", True), ("eco2.checks", os.path.join("eco2", "checks"), True))},
    "3.0": {"runs": ("rxdsp_lane_narrow", "rxdsp_top_narrow"),
            "checks": (("checks_narrow", "checks_narrow", False),)},
}
LOG_LINE = re.compile(r"^(?:(?:flat|clock|gray|scan|xcheck|loop|outline): |(?:CHECK|BENCH|FIGURE) )")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"

# Paths name the machine and the build folder, so each is cut to its last part. A path
# starts with a slash or a dot, or ends in a file name of the kinds below, which keeps
# instance names such as u_lane_a/u_skew_fifo.fifo_rd_data apart from paths.
FILE_KINDS = {"v", "sv", "spef", "sdc", "lef", "lib", "def", "gds", "odb", "json", "csv", "tsv", "toml", "log", "rpt",
              "tcl", "txt", "rst", "py", "chains", "summary", "rc"}
PATH = re.compile(r"(?<![\w.$/\[\]-])((?:/|\.\.?/)?(?:[\w.+=-]+/)+)([\w.+=-]+)")

# The Gray table names the commit and build folder that it comes from on one line
GRAY_COMMIT_LINE = re.compile(r"\bof commit [0-9a-f]+( with local changes)?, built in ")


class ExtractError(Exception):
    pass


def without_paths(text):
    def cut(match):
        folders, name = match.group(1), match.group(2)
        kind = name.rsplit(".", 1)[-1] if "." in name else ""
        return name if folders.startswith(("/", "./", "../")) or kind in FILE_KINDS else match.group(0)
    return " ".join(PATH.sub(cut, text).split())


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ExtractError(f"cannot read {path}: {error.strerror}")


def slug(text):
    return re.sub(r"[^a-z0-9]+", "_", text.lower()).strip("_")


# The fault runs copy the project, and once the build folder passes a size the sign-off
# notes that the copies leave out large built files. That note tells of the build
# folder, which holds the narrow outline too since release 3.0, and not of the design,
# and the faults' verdicts are compared as items, so it is left out.
PROJECT_COPY_NOTE = re.compile(r"^the project is over [0-9.]+ GB, so its copies lack ")


# SIGN-OFF RUNS
# Every figure, verdict, check status, item and note of the run. Left out are each
# check's seconds, the figures in seconds (the simulator's run time), and the digests
# of the inputs, since the GDS among them carry the time of writing. A check's own
# figures repeat the run's figures and are taken once.
def signoff_figures(run, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ExtractError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise ExtractError(f"{path} is not JSON: {error}")
    figures = []
    try:
        for key in ("version", "top", "verdict", "release", "not_run"):
            figures.append((f"{run}.{key}", json.dumps(report[key])))
        for name, value in report["figures"].items():
            if not name.endswith("_s"):
                figures.append((f"{run}.figure.{name}", json.dumps(value)))
        for check, body in report["checks"].items():
            figures.append((f"{run}.check.{check}.status", body["status"]))
            for item in body["items"]:
                figures.append((f"{run}.check.{check}.item.{item['name']}", f"{item['status']} {item['text']}"))
            notes = [note for note in body["notes"] if not PROJECT_COPY_NOTE.match(note)]
            for number, note in enumerate(notes, 1):
                figures.append((f"{run}.check.{check}.note.{number}", note))
            for name, value in body["figures"].items():
                if report["figures"].get(name) != value["value"]:
                    figures.append((f"{run}.check.{check}.figure.{name}", json.dumps(value["value"])))
    except (KeyError, TypeError, AttributeError) as error:
        raise ExtractError(f"{path}: unexpected report structure ({error!r})")
    return figures


# PROJECT CHECKS
def text_lines(prefix, lines):
    return [(f"{prefix}.line.{number}", line) for number, line in enumerate(lines, 1) if line.strip()]


def flat_timing(prefix, path):
    figures, other = [], []
    columns = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "no_rc", "judged", "result")
    row = re.compile(rf"^(func|shift) +(slow|fast) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +(\d+) +(\d+) +(pass|fail)$")
    driver_class = re.compile(r"^(func|shift) +(slow|fast) +(\d+) +(\d+) +(\D.*)$")
    for line in read_lines(path):
        if match := row.match(line):
            mode, corner = match.group(1), match.group(2)
            figures += [(f"{prefix}.{mode}.{corner}.{name}", value) for name, value in zip(columns, match.groups()[2:])]
        elif match := driver_class.match(line):
            mode, corner, count, judged, kind = match.groups()
            figures += [(f"{prefix}.{mode}.{corner}.no_rc.{slug(kind)}.count", count),
                        (f"{prefix}.{mode}.{corner}.no_rc.{slug(kind)}.judged", judged)]
        else:
            other.append(line)
    if not any(name.endswith(".result") for name, _ in figures):
        raise ExtractError(f"{path} holds no timing row")
    return figures + text_lines(prefix, other)


def gray_table(prefix, path):
    lines = read_lines(path)
    commit = [number for number, line in enumerate(lines) if GRAY_COMMIT_LINE.search(line)]
    if len(commit) != 1:
        raise ExtractError(f"{path}: {len(commit)} lines name a commit, one was expected")
    del lines[commit[0]]
    borders = [number for number, line in enumerate(lines) if re.match(r"^=+( +=+)+$", line)]
    if len(borders) != 3:
        raise ExtractError(f"{path}: {len(borders)} table borders, three were expected")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    spans[-1] = (spans[-1][0], None)

    def cells(line):
        return [line[start:end].strip() for start, end in spans]

    header = [slug(cell) for cell in cells(lines[borders[0] + 1])]
    if header[:2] != ["bus", "instance"]:
        raise ExtractError(f"{path}: the table begins with {' and '.join(header[:2])}, not bus and instance")
    figures = []
    for line in lines[borders[1] + 1:borders[2]]:
        row = dict(zip(header, cells(line)))
        if not all(row.values()):
            raise ExtractError(f"{path}: unreadable row '{line}'")
        name = f"{prefix}.{slug(row.pop('bus'))}.{row.pop('instance').strip('`')}"
        figures += [(f"{name}.{column}", value) for column, value in row.items()]
    if not figures:
        raise ExtractError(f"{path} holds no bus")
    return figures + text_lines(prefix, lines[:borders[0]] + lines[borders[2] + 1:])


def loop_latency(prefix, path):
    figures, other = [], []
    row = re.compile(rf"^([a-d]) +(\d+) +({NUMBER}) +({NUMBER}) +(\d+) +(pass|fail)$")
    for line in read_lines(path):
        if match := row.match(line):
            pair = match.group(1)
            figures += [(f"{prefix}.{pair}.{name}", value)
                        for name, value in zip(("edges", "total_ns", "cycles", "limit", "result"), match.groups()[1:])]
        else:
            other.append(line)
    if len(figures) != 20:
        raise ExtractError(f"{path}: {len(figures) // 5} pairs in the latency table, four were expected")
    return figures + text_lines(prefix, other)


def scan_chains(prefix, path):
    figures = []
    for line in read_lines(path):
        match = re.match(r"^(\d+) (\d+) (\d+)$", line)
        if not match:
            raise ExtractError(f"{path}: unreadable line '{line}'")
        chain, flops, lockups = match.groups()
        figures += [(f"{prefix}.chain.{chain}.flops", flops), (f"{prefix}.chain.{chain}.lockup_latches", lockups)]
    if not figures:
        raise ExtractError(f"{path} lists no chain")
    return figures


def check_log(prefix, path, clock_table):
    figures = []
    clock_row = re.compile(rf"^clock: (\S+) +(\S+) +(\d+) +({NUMBER}) +({NUMBER}) +({NUMBER}|-) +({NUMBER}) +({NUMBER}) +(pass|fail)$")
    columns = ("sinks", "earliest", "latest", "latency_limit", "skew", "skew_limit", "result")
    number = 0
    for line in read_lines(path):
        if not LOG_LINE.match(line):
            continue
        line = without_paths(line)
        if clock_table and (match := clock_row.match(line)):
            clock, scope = match.group(1), match.group(2)
            figures += [(f"{prefix}.{clock}.{scope}.{name}", value) for name, value in zip(columns, match.groups()[2:])]
        else:
            number += 1
            figures.append((f"{prefix}.line.{number}", line))
    if not figures:
        raise ExtractError(f"{path} holds no line of the check")
    return figures


def check_figures(prefix, folder, rtl_checks):
    figures = []
    failures = []

    def take(function, *arguments):
        try:
            figures.extend(function(*arguments))
        except ExtractError as error:
            failures.append(str(error))

    take(flat_timing, f"{prefix}.flat", os.path.join(folder, "flat_timing.txt"))
    take(gray_table, f"{prefix}.gray", os.path.join(folder, "gray_table.rst"))
    take(loop_latency, f"{prefix}.loop", os.path.join(folder, "loop_latency.txt"))
    for level in ("rxdsp_lane", "rxdsp_top"):
        take(scan_chains, f"{prefix}.scan.{level}", os.path.join(folder, "scan", f"{level}.chains"))
    for log in CHECK_LOGS if rtl_checks else [log for log in CHECK_LOGS if log != "xcheck"]:
        clock_table = log.startswith("clock_")
        name = f"{prefix}.clock.{log.split('_')[1]}" if clock_table else f"{prefix}.log.{log}"
        take(check_log, name, os.path.join(folder, "logs", f"{log}.log"), clock_table)
    if not os.path.exists(os.path.join(folder, "outline_shapes.pass")):
        failures.append(f"{folder}/outline_shapes.pass is missing")
    if rtl_checks:
        units = sorted(os.path.basename(path)[:-len(".pass")]
                       for path in glob.glob(os.path.join(folder, "rtl_equivalence", "*.pass")))
        figures.append((f"{prefix}.rtl_equivalence.passed", " ".join(units) or "none"))
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--release", choices=sorted(RELEASES), default="2.2")
    arguments = parser.parse_args()
    release = RELEASES[arguments.release]

    figures, failures = [], []
    for run in release["runs"]:
        try:
            figures += signoff_figures(run, os.path.join(arguments.build, "signoff", run, "report.json"))
        except ExtractError as error:
            failures.append(str(error))
    for prefix, folder, rtl_checks in release["checks"]:
        found, missing = check_figures(prefix, os.path.join(arguments.build, folder), rtl_checks)
        figures += found
        failures += missing

    rows = {}
    for name, value in figures:
        name, value = "_".join(name.split()), without_paths(value)
        if name in rows:
            failures.append(f"the figure {name} is given twice")
        rows[name] = value
    for failure in failures:
        print(f"failed {failure}")
    source = f"{arguments.source}, written by " if arguments.source else ""
    with open(arguments.out + ".new", "w") as handle:
        handle.write(f"# {source}{shlex.join(['python3'] + sys.argv)}\n")
        handle.write("figure\tvalue\n")
        handle.write("".join(f"{name}\t{value}\n" for name, value in rows.items()))
    os.replace(arguments.out + ".new", arguments.out)
    print(f"figures: {len(rows)} from {arguments.build} in {arguments.out}, {len(failures)} faults in the inputs")
    sys.exit(1 if failures else 0)


main()
