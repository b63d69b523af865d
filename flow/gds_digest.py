#!/usr/bin/env python3
"""MD5 digests of layout files: a DEF as it stands, a GDS with its library and structure dates zeroed."""
import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry two write dates of six 16-bit fields each
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"gds_digest: {path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--check", help="digest file to compare with, one 'DIGEST  PATH' a line")
    args = parser.parse_args()

    found = {path: file_digest(path) for path in args.files}
    if not args.check:
        for path, digest in found.items():
            print(f"{digest}  {path}")
        return 0

    wanted = {}
    with open(args.check) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                digest, path = line.split()
                wanted[path] = digest
    status = 0
    for path, digest in found.items():
        if path not in wanted:
            print(f"gds_digest: {path} has no committed digest")
            status = 1
        elif wanted[path] != digest:
            print(f"gds_digest: {path} is {digest}, release 1.1 is {wanted[path]}: the rebuild differs")
            status = 1
        else:
            print(f"gds_digest: {path} equals release 1.1 ({digest})")
    return status


if __name__ == "__main__":
    sys.exit(main())
