#!/usr/bin/env python3
"""Decide whether a stage that rewrites an ORFS database in place runs.

A stage of the project's own (the repair on the routed database, the top's
hold repair on the global route) reads the database that ORFS wrote, keeps
ORFS's copy under another name and writes the database again under ORFS's
name, from which ORFS goes on. A stamp beside them holds the hashes of
ORFS's copy, of the stage's scripts and of the stage's result, so that the
stage reruns when their content changes, whatever the files' dates.

  stage_stamp.py needs RESULTS FILE KEPT SCRIPT...
      exit 0 if the stage must run: when FILE is new from ORFS it is kept
      as KEPT first; exit 1 if FILE is the stage's result of KEPT with
      these scripts
  stage_stamp.py done RESULTS FILE KEPT SCRIPT...
      write the stamp after the stage
"""
import hashlib
import shutil
import sys
from pathlib import Path


def digest(path):
    h = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    if len(sys.argv) < 6 or sys.argv[1] not in ("needs", "done"):
        sys.exit(__doc__)
    action, results = sys.argv[1], Path(sys.argv[2])
    target, kept = results / sys.argv[3], results / sys.argv[4]
    scripts = [Path(name) for name in sys.argv[5:]]
    stamp = target.with_suffix(".stamp")
    for path in [target] + scripts:
        if not path.is_file():
            sys.exit(f"stage_stamp: {path} is missing")
    script_digest = hashlib.sha1("".join(digest(path) for path in scripts).encode()).hexdigest()
    if action == "done":
        stamp.write_text("\n".join([digest(kept), script_digest, digest(target)]) + "\n")
        print(f"stage_stamp: {stamp.name} written")
        return
    lines = stamp.read_text().split() if stamp.is_file() else []
    if len(lines) == 3 and lines[2] == digest(target) and kept.is_file() and digest(kept) == lines[0]:
        if lines[1] == script_digest:
            print(f"stage_stamp: {target.name} is up to date")
            sys.exit(1)
        print(f"stage_stamp: scripts changed, the stage runs again from {kept.name}")
        sys.exit(0)
    shutil.copyfile(target, kept)
    print(f"stage_stamp: {target.name} from ORFS kept as {kept.name}")
    sys.exit(0)


if __name__ == "__main__":
    main()
