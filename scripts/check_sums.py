#!/usr/bin/env python3
# ============================================================================
# check_sums.py : released databases against their recorded sums
# ============================================================================

import argparse
import hashlib
import os
import struct
import sys

NAME = "release_sums"

# GDS records whose payload is the library's or a structure's dates
GDS_DATED = (0x0102, 0x0502)


def gds_sum(path):
    """SHA-256 of a GDS with its creation and modification dates cleared."""
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken GDS record at byte {offset}")
        if record in GDS_DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        if record == 0x0400:
            break
        offset += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare built databases with recorded sums")
    parser.add_argument("--sums", required=True, help="file of 'KIND SHA256 PATH' lines")
    parser.add_argument("--root", default=".", help="folder that the paths count from")
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(open(args.sums), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("file", "gds-undated") or len(fields[1]) != 64:
            print(f"FAIL {NAME} - {args.sums}:{number}: cannot read '{line}'")
            sys.exit(1)
        entries.append(fields)
    if not entries:
        print(f"FAIL {NAME} - {args.sums} holds no sum")
        sys.exit(1)

    failures = []
    for kind, expected, path in entries:
        full = os.path.join(args.root, path)
        if not os.path.isfile(full):
            failures.append(f"{path} missing")
            print(f"FAIL {path}: missing")
            continue
        try:
            found = gds_sum(full) if kind == "gds-undated" else file_sum(full)
        except ValueError as error:
            failures.append(str(error))
            print(f"FAIL {path}: {error}")
            continue
        state = "ok  " if found == expected else "FAIL"
        print(f"{state} {path}: {kind} {found[:16]} (recorded {expected[:16]})")
        if found != expected:
            failures.append(f"{path} differs")

    if failures:
        print(f"FAIL {NAME} {len(failures)} of {len(entries)} differ: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS {NAME} {len(entries)} of {len(entries)} equal to the recorded sums")


if __name__ == "__main__":
    main()
