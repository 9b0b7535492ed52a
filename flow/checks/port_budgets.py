"""Worst setup slack of the lane's budgeted port paths in a sign-off run, at each corner."""
import fnmatch
import pathlib
import sys

PORTS = ["afe_adc*", "tx_sym*", "fifo_rd_addr*", "phase_code*", "fifo_rd_data*", "afe_phase*"]


def main():
    run = pathlib.Path(sys.argv[1])
    corners = sorted(path.name for path in (run / "timing" / "func").iterdir() if path.is_dir())
    if not corners:
        sys.exit(f"budgets: no timing in {run}")
    worst = {}
    for corner in corners:
        table = run / "timing" / "func" / corner / "sta.tsv"
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            for pattern in PORTS:
                if fnmatch.fnmatchcase(end, pattern) or fnmatch.fnmatchcase(start, pattern):
                    key = (pattern, corner)
                    worst[key] = min(worst.get(key, slack), slack)
    print("port".ljust(16) + "".join(corner.ljust(20) for corner in corners))
    missing = 0
    for pattern in PORTS:
        cells = []
        for corner in corners:
            value = worst.get((pattern, corner))
            missing += value is None
            cells.append(("none" if value is None else f"{value:+.3f}").ljust(20))
        print(pattern.ljust(16) + "".join(cells))
    if missing:
        sys.exit(f"budgets: {missing} port groups without a timed path")


main()
