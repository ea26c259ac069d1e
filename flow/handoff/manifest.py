#!/usr/bin/env python3
# ===========================================================================
# manifest.py    Manifest of the hand-off files with their hashes
# ===========================================================================
# Usage: manifest.py DIR OUT.csv LANE_RUN TOP_RUN LANE_DB TOP_DB FILE=SOURCE [FILE=SOURCE ...]
# A SOURCE under flow/ is the script that wrote the file from its level's
# database, any other SOURCE the build's file that was copied.

import csv
import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"manifest: FAIL {message}")
    sys.exit(1)


def source_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow"],
                            capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        fail(f"git cannot name the source commit: {head.stderr.strip()} {status.stderr.strip()}")
    return head.stdout.strip() + ("+changes" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 8:
        fail("usage: manifest.py DIR OUT.csv LANE_RUN TOP_RUN LANE_DB TOP_DB FILE=SOURCE [FILE=SOURCE ...]")
    folder, out_path, lane_run, top_run, lane_database, top_database = sys.argv[1:7]
    runs = {"twc_lane": lane_run, "twc_top": top_run}
    databases = {"twc_lane": lane_database, "twc_top": top_database}
    for level, run in runs.items():
        if not run.strip():
            fail(f"no run is named for {level}")
    commit = source_commit()

    rows = []
    missing = []
    for pair in sys.argv[7:]:
        name, source = pair.split("=", 1)
        level = name.split("/")[0]
        if level not in runs:
            fail(f"{name} belongs to no level")
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        rows.append({"file": name, "level": level, "source": source,
                     "database": databases[level] if source.startswith("flow/") else "", "run": runs[level],
                     "commit": commit, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    if missing:
        for name in missing:
            print(f"manifest: FAIL {os.path.join(folder, name)} is missing or empty")
        sys.exit(1)

    with open(out_path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["file", "level", "source", "database", "run", "commit", "bytes", "sha256"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files at {commit} in {out_path}")


if __name__ == "__main__":
    main()
