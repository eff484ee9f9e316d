#!/usr/bin/env python3
"""Keep make's view of the committed inputs by content, not by date.

A fresh checkout gives every file a new modification time, and make would then rebuild every
stage of a build folder that was kept. For each file that git tracks, BUILD/.input_times.json
holds its content hash and the modification time that make saw when it last ran. A file whose
content still matches gets that time back; a file whose content changed keeps its new time, so
make rebuilds what depends on it. The table is then written again from the files as they stand.

Usage: input_times.py BUILD_FOLDER
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in out.decode().split("\0") if name and os.path.isfile(name)]


def content_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    table_path = os.path.join(build, ".input_times.json")
    table = {}
    if os.path.exists(table_path):
        with open(table_path) as handle:
            table = json.load(handle)
    restored = 0
    current = {}
    for name in tracked_files():
        digest = content_hash(name)
        seen = table.get(name)
        if seen and seen["sha256"] == digest and os.stat(name).st_mtime_ns != seen["mtime_ns"]:
            os.utime(name, ns=(seen["mtime_ns"], seen["mtime_ns"]))
            restored += 1
        current[name] = {"sha256": digest, "mtime_ns": os.stat(name).st_mtime_ns}
    os.makedirs(build, exist_ok=True)
    with open(table_path + ".tmp", "w") as handle:
        json.dump(current, handle, indent=0, sort_keys=True)
    os.replace(table_path + ".tmp", table_path)
    print(f"input_times: {restored} of {len(current)} files given back the time of their content")


if __name__ == "__main__":
    main()
