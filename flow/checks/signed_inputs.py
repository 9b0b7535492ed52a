import hashlib
import json
import sys

report_path = sys.argv[1]
with open(report_path) as handle:
    report = json.load(handle)

checked = 0
changed = []
for name, recorded in sorted(report["inputs"].items()):
    if not name.startswith(("build/", "constraints/")):
        continue
    try:
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except FileNotFoundError:
        digest = "missing"
    checked += 1
    if digest != recorded:
        changed.append(name)

open_checks = [f"{name} ({check['status']})" for name, check in report["checks"].items()
               if check["status"] not in ("pass", "n/a")]
print(f"signoff: {report['top']} {report['verdict']}" + (f", open: {', '.join(open_checks)}" if open_checks else ""))
print(f"signoff: {checked} layout and constraint inputs compared with {report_path}")
if not checked or changed:
    for name in changed:
        print(f"signoff: FAIL {name} is not the file that was signed off")
    if not checked:
        print("signoff: FAIL the report lists no layout or constraint input")
    sys.exit(1)
