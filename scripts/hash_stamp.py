#!/usr/bin/env python3
# ============================================================================
# hash_stamp.py: content stamp of a build stage's inputs
# ============================================================================
"""Usage: hash_stamp.py STAMP INPUT... [-- WORD...]

STAMP is rewritten only when the hash of the inputs and words changes.
"""
import hashlib
import os
import pathlib
import sys

# Whole-line comments and blank lines of scripts and constraints are left
# out of the hash, so a comment edit redoes no stage. A comment after code on
# the same line counts as code.
SCRIPT_SUFFIXES = {".tcl", ".sdc", ".mk"}


def content(path):
    data = path.read_bytes()
    if path.suffix not in SCRIPT_SUFFIXES:
        return data
    lines = []
    for line in data.decode().splitlines():
        text = line.strip()
        if text and not text.startswith("#"):
            lines.append(line.rstrip())
    return "\n".join(lines).encode()


def stamp_name(name):
    """The input's name with the build folder written as BUILD, so that a
    copy of a level in another build folder keeps its stamps."""
    build = os.environ.get("STAMP_BUILD", "")
    if build and name.startswith(build.rstrip("/") + "/"):
        return "BUILD/" + name[len(build.rstrip("/")) + 1:]
    return name


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        rest, words = rest[:cut], rest[cut + 1:]
    digest = hashlib.sha256()
    for name in rest:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"hash_stamp.py: input {name} does not exist", file=sys.stderr)
            return 1
        digest.update(stamp_name(name).encode() + b"\0")
        digest.update(content(path))
        digest.update(b"\0")
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
