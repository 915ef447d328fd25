#!/usr/bin/env python3
"""Writes a test image in the layout the testbench's boot selection checks: header, sync word, length, identity, CRC-32."""

import random
import struct
import sys
import zlib

SYNC_OFFSET = 0x40


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: test_image.py OUT IDENTITY LENGTH")
    out, identity, length = sys.argv[1], int(sys.argv[2], 0), int(sys.argv[3], 0)
    header = b"\xff\x00Part: LFE5U-85F-8CABGA554 host link image\x00\xff"
    image = bytearray(header + b"\xff" * (SYNC_OFFSET - len(header)))
    image += b"\xff\xff\xbd\xb3" + struct.pack(">II", length, identity)
    generator = random.Random(identity)
    image += bytes(generator.randrange(256) for _ in range(length - len(image) - 4))
    image += struct.pack(">I", zlib.crc32(image))
    with open(out, "wb") as handle:
        handle.write(image)


if __name__ == "__main__":
    main()
