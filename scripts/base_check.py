#!/usr/bin/env python3
"""Compare a rebuilt release base with its committed checksums.

base_check.py CHECKSUMS ROOT          check every file that CHECKSUMS names
base_check.py CHECKSUMS ROOT --write  write CHECKSUMS from the files

A GDS is hashed with the dates of its library and structure headers
zeroed, since the stream writer stamps the time of the run there; every
other byte counts. Other files are hashed whole.
"""
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--write"):
        print(__doc__)
        return 2
    checksums = Path(sys.argv[1])
    root = Path(sys.argv[2])
    if len(sys.argv) == 4:
        names = [line.split()[1] for line in checksums.read_text().splitlines()
                 if line and not line.startswith("#")]
        lines = [line for line in checksums.read_text().splitlines() if line.startswith("#")]
        lines += [f"{digest(root / name)}  {name}" for name in names]
        checksums.write_text("\n".join(lines) + "\n")
        return 0

    failed = 0
    entries = [line.split() for line in checksums.read_text().splitlines()
               if line and not line.startswith("#")]
    if not entries:
        print(f"BASE CHECK FAIL: {checksums} names no file")
        return 1
    for expected, name in entries:
        path = root / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        found = digest(path)
        if found == expected:
            print(f"PASS {name} {found[:16]}")
        else:
            print(f"FAIL {name}: {found[:16]}, committed {expected[:16]}")
            failed += 1
    if failed:
        print(f"BASE CHECK FAIL ({failed} of {len(entries)} files differ)")
        return 1
    print(f"BASE CHECK PASS ({len(entries)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
