#!/usr/bin/env python3
# Two small build folders for the build comparison

import struct
import sys
from pathlib import Path


def record(kind, body=b""):
    return struct.pack(">HH", len(body) + 4, kind) + body


def gds(year, width):
    stamp = struct.pack(">12h", year, 12, 27, 10, 0, 0, year, 12, 27, 10, 0, 0)
    corners = [0, 0, width, 0, width, 100, 0, 100, 0, 0]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, stamp),
        record(0x0206, b"chebba"),
        record(0x0305, bytes(16)),
        record(0x0502, stamp),
        record(0x0606, b"top_"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, struct.pack(">10i", *corners)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ]) + bytes(64)


def write(folder, year, width, netlist=True):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "6_final.def").write_text("DESIGN top ;\nEND DESIGN\n")
    if netlist:
        (folder / "6_final.v").write_text("module top ();\nendmodule\n")
    (folder / "6_final.gds").write_bytes(gds(year, width))


# Variants of the second folder: time stamps only, a moved shape, a file
# cut short, or no netlist.
first, second, variant = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
write(first, 2026, 200)
if variant == "stamps":
    write(second, 2027, 200)
elif variant == "shape":
    write(second, 2026, 210)
elif variant == "cut":
    write(second, 2026, 200)
    data = (second / "6_final.gds").read_bytes()
    (second / "6_final.gds").write_bytes(data[:70])
elif variant == "missing":
    write(second, 2026, 200, netlist=False)
else:
    sys.exit(f"unknown variant {variant}")
