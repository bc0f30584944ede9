#!/usr/bin/env python3
# ============================================================================
# gds_checksum.py: GDS checksums without the time stamps
# ============================================================================
"""Usage: gds_checksum.py FILE...

Prints the SHA-256 of each GDS file with the dates of its BGNLIB and BGNSTR
records cleared, so that two streams of the same layout compare equal
whenever they were written.
"""
import hashlib
import sys

DATED_RECORDS = (0x01, 0x05)


def layout_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"{path}: truncated record header at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {at}")
        record = data[at:at + length]
        if record[2] in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        at += length
        if record[2] == 0x04:
            break
    return digest.hexdigest()


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    for path in argv[1:]:
        print(f"{layout_digest(path)}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
