#!/usr/bin/env python3
"""Recompute the bench's fused records from a dump with exact integers (+dump=FILE)."""

import math
import sys


def field(value, low, width, signed=False):
    bits = (value >> low) & ((1 << width) - 1)
    if signed and bits >> (width - 1):
        bits -= 1 << width
    return bits


def record(value):
    return {
        "px": field(value, 0, 24, True), "py": field(value, 24, 24, True),
        "pz": field(value, 48, 24, True), "nx": field(value, 72, 10, True),
        "ny": field(value, 82, 10, True), "nz": field(value, 92, 10, True),
        "radius": field(value, 102, 8), "conf": field(value, 110, 9),
        "stamp": field(value, 119, 8), "valid": field(value, 127, 1),
    }


def measurement(value):
    return {
        "px": field(value, 0, 24, True), "py": field(value, 24, 24, True),
        "pz": field(value, 48, 24, True), "nx": field(value, 72, 16, True),
        "ny": field(value, 88, 16, True), "nz": field(value, 104, 16, True),
        "radius": field(value, 136, 12), "weight": field(value, 148, 12),
    }


def pack(fields):
    layout = [("px", 0, 24), ("py", 24, 24), ("pz", 48, 24), ("nx", 72, 10), ("ny", 82, 10),
              ("nz", 92, 10), ("radius", 102, 8), ("conf", 110, 9), ("stamp", 119, 8),
              ("valid", 127, 1)]
    value = 0
    for name, low, width in layout:
        value |= (fields[name] & ((1 << width) - 1)) << low
    return value


def rsqrt(j):
    # floor(2^16 / sqrt((j + 0.5) / 64) + 0.5) = round(sqrt(2^39 / (2j + 1)))
    estimate = math.isqrt((1 << 41) // (2 * j + 1))
    while (2 * estimate + 1) ** 2 * (2 * j + 1) < 1 << 41:
        estimate += 1
    while (2 * estimate - 1) ** 2 * (2 * j + 1) >= 1 << 41:
        estimate -= 1
    return estimate


def fused(old, meas, stamp):
    w = max(1, meas["weight"] >> 4)
    c = old["conf"]
    q = (1 << 18) // (c + w)
    out = {"valid": 1, "stamp": stamp, "conf": min(511, c + w)}
    for axis in "xyz":
        p = old["p" + axis]
        out["p" + axis] = p + ((w * (meas["p" + axis] - p) * q + (1 << 17)) >> 18)
    radius = old["radius"]
    out["radius"] = radius + ((w * ((meas["radius"] >> 4) - radius) * q + (1 << 17)) >> 18)
    v = {axis: c * old["n" + axis] + w * (meas["n" + axis] >> 6) for axis in "xyz"}
    length = sum(component * component for component in v.values())
    if length == 0:
        for axis in "xyz":
            out["n" + axis] = old["n" + axis]
        return out
    e = (length.bit_length() - 1) // 2
    f = length >> (2 * e - 14) if 2 * e >= 14 else length << (14 - 2 * e)
    scale = rsqrt(f >> 8)
    for axis in "xyz":
        value = (v[axis] * scale + (1 << (e + 7))) >> (e + 8)
        out["n" + axis] = max(-512, min(511, value))
    return out


def main():
    count = 0
    for line in open(sys.argv[1]):
        old_text, meas_text, stamp_text, expected_text = line.split()
        expected = int(expected_text, 16)
        computed = pack(fused(record(int(old_text, 16)), measurement(int(meas_text, 16)),
                              int(stamp_text, 16)))
        if computed != expected:
            sys.exit(f"mismatch: {line.strip()} computed {computed:032x}")
        count += 1
    if count == 0:
        sys.exit("no records in the dump")
    print(f"reference cross-check: {count} records agree")


if __name__ == "__main__":
    main()
