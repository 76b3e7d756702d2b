#!/usr/bin/env python3
"""Gives each tracked source the date of its last content change, so that make rebuilds a stage only when
the content of its inputs changed, also in a fresh checkout next to a kept build folder."""
import hashlib
import json
import os
import subprocess
import sys

record_path = sys.argv[1] if len(sys.argv) > 1 else "build/source_dates.json"
try:
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
except (OSError, subprocess.CalledProcessError):
    sys.exit(0)

try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

for name in files:
    if not name or not os.path.isfile(name):
        continue
    with open(name, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = record.get(name)
    if known and known[0] == digest:
        os.utime(name, (known[1], known[1]))
    else:
        record[name] = [digest, os.stat(name).st_mtime]

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
# written whole and then renamed, since make runs side by side in scripts/signoff_all.sh read it too
partial = "%s.%d" % (record_path, os.getpid())
with open(partial, "w") as handle:
    json.dump(record, handle)
os.replace(partial, record_path)
