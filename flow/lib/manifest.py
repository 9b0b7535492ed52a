import hashlib
import os
import sys

views, records, manifest = sys.argv[1:4]

rows = []
for folder, _, names in sorted(os.walk(views)):
    for name in sorted(names):
        path = os.path.join(folder, name)
        view = os.path.relpath(path, views)
        if path == manifest:
            continue
        with open(os.path.join(records, view + ".cmd")) as handle:
            commit, command = handle.read().rstrip("\n").split("\t", 1)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((view, str(os.path.getsize(path)), digest.hexdigest(), commit, command))

layout = os.environ.get("HANDOFF_LAYOUT", "")
if not layout:
    raise SystemExit("manifest: HANDOFF_LAYOUT does not say which layout the views are of")
with open(manifest, "w") as handle:
    handle.write(f"# {layout}\n")
    handle.write("file\tbytes\tsha256\tcommit\tcommand\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
print(f"manifest: {len(rows)} files in {manifest}")
