#!/usr/bin/env python3
"""Give the checked-in inputs of a kept build folder back their dates.

The flow decides by dates whether a stage is out of date, and a checkout
gives every file the date of the checkout. A build folder kept beside a new
checkout would then be rebuilt from synthesis on, although no input changed.

This script keeps a record (RECORD, a text file in the build folder) of the
content (MD5) and date of every file that git tracks in the repository. For
each tracked file:

- if the record holds the same content with an older date, the file's date
  is set back to the recorded one, the date at which that content was first
  seen here;
- otherwise the record takes the file's content and its current date, so a
  changed file keeps its new date and the flow redoes the stages it feeds.

Content, not dates, so decides. Outside a git checkout the script records
and changes nothing, and the dates decide. The Makefile runs it each time it
is read.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def tracked_files(root):
    """Regular files that git tracks under root; None outside a checkout."""
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    files = []
    for name in out.decode().split("\0"):
        path = os.path.join(root, name)
        if name and os.path.isfile(path) and not os.path.islink(path):
            files.append(name)
    return files


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    record = {}
    if not os.path.exists(path):
        return record
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) != 3 or len(fields[0]) != 32 or not fields[1].isdigit():
                raise SystemExit(f"input_dates: {path}:{number}: unparsed line")
            record[fields[2]] = (fields[0], int(fields[1]))
    return record


def sync(root, record_path):
    """Returns (restored, recorded) counts, or None outside a checkout."""
    files = tracked_files(root)
    if files is None:
        return None
    record = read_record(record_path)
    restored = recorded = 0
    for name in files:
        path = os.path.join(root, name)
        digest = md5(path)
        now = os.stat(path).st_mtime_ns
        if name in record and record[name][0] == digest:
            then = record[name][1]
            if then < now:
                os.utime(path, ns=(then, then))
                restored += 1
            elif now < then:
                record[name] = (digest, now)
        else:
            record[name] = (digest, now)
            recorded += 1
    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    # A name of this process's own, since makes started side by side each
    # read the Makefile and write the record.
    temporary = f"{record_path}.{os.getpid()}.new"
    with open(temporary, "w") as handle:
        for name in sorted(record):
            handle.write(f"{record[name][0]} {record[name][1]} {name}\n")
    os.replace(temporary, record_path)
    return restored, recorded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", help="the record file, in the build folder")
    parser.add_argument("--root", default=".", help="the repository (default: .)")
    args = parser.parse_args()
    counts = sync(args.root, args.record)
    if counts is None:
        print("input_dates: not a git checkout, dates left as they are", file=sys.stderr)
    elif counts[0]:
        print(f"input_dates: {counts[0]} unchanged inputs given their recorded dates back", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
