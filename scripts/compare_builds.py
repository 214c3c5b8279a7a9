#!/usr/bin/env python3
# Chebba-PID build comparison

import hashlib
import struct
import sys
from pathlib import Path

# GDS records that carry time stamps: BGNLIB and BGNSTR, twelve 2-byte
# integers of modification and access time each
STAMPED = {0x0102, 0x0502}
VIEWS = ["6_final.def", "6_final.v", "6_final.gds"]


class CannotRun(Exception):
    pass


def gds_records(path):
    data = path.read_bytes()
    position = 0
    index = 0
    while position < len(data):
        if position + 4 > len(data):
            raise CannotRun(f"{path}: record {index} is cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise CannotRun(f"{path}: record {index} at byte {position} has length {length}")
        body = data[position + 4:position + length]
        if kind in STAMPED:
            if len(body) != 24:
                raise CannotRun(f"{path}: time stamp record {index} has {len(body)} bytes")
            body = bytes(24)
        yield index, kind, body
        position += length
        index += 1
        if kind == 0x0400:
            return
    raise CannotRun(f"{path}: no ENDLIB record")


def compare_gds(first, second):
    digests = []
    for path in (first, second):
        digest = hashlib.sha256()
        records = 0
        for index, kind, body in gds_records(path):
            digest.update(struct.pack(">H", kind) + body)
            records += 1
        digests.append((digest.hexdigest(), records))
    if digests[0][0] == digests[1][0]:
        return None
    for (index, kind, body), (_, other_kind, other_body) in zip(gds_records(first), gds_records(second)):
        if kind != other_kind or body != other_body:
            return f"record {index} differs (types {kind:04x} and {other_kind:04x})"
    return f"{digests[0][1]} against {digests[1][1]} records"


def compare_text(first, second):
    lines = first.read_bytes().splitlines()
    other_lines = second.read_bytes().splitlines()
    for number, (line, other) in enumerate(zip(lines, other_lines), 1):
        if line != other:
            return f"line {number} differs"
    if len(lines) != len(other_lines):
        return f"{len(lines)} against {len(other_lines)} lines"
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: compare_builds.py FLOW_FOLDER OTHER_FLOW_FOLDER")
        return 2
    folders = [Path(argument) for argument in sys.argv[1:]]
    print(f"comparing {folders[0]} with {folders[1]}")
    differing = 0
    try:
        for view in VIEWS:
            paths = [folder / view for folder in folders]
            for path in paths:
                if not path.is_file():
                    raise CannotRun(f"{path} does not exist")
            if view.endswith(".gds"):
                difference = compare_gds(*paths)
                label = "same apart from time stamps"
            else:
                difference = compare_text(*paths)
                label = "same"
            if difference is None:
                print(f"PASS  {view}: {label}")
            else:
                print(f"FAIL  {view}: {difference}")
                differing += 1
    except CannotRun as reason:
        print(f"compare builds: cannot run: {reason}")
        return 2
    if differing:
        print(f"FAIL: {differing} of {len(VIEWS)} views differ")
        return 1
    print(f"PASS: the {len(VIEWS)} views are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
