#!/usr/bin/env python3
"""Content-hash stamp for the Makefile.

    hash_stamp.py STAMP INPUT... [-- WORD...]

Hashes the contents of the INPUT files (in the order given, with their
names) and the WORDs after '--' (settings that are not files), and writes the
hash to STAMP only if it differs from the hash already there. Make compares
the stamp's time with its target's, so a target is rebuilt when the content
of an input changes, not when a file is only touched. A missing input is an
error.
"""
import hashlib
import pathlib
import sys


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
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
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
