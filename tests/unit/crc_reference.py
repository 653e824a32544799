#!/usr/bin/env python3
"""Reference CRC values of masked 20-byte keys for the hash unit bench."""

import random
import sys

POLY_A = 0x04C11DB7
POLY_B = 0x1EDC6F41


def crc32(data, poly):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= poly
    return crc


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 200
    rng = random.Random(7)
    windows = [bytes(20), bytes([0xFF] * 20), bytes(range(1, 21))]
    while len(windows) < count:
        windows.append(bytes(rng.randrange(256) for _ in range(20)))
    for index, window in enumerate(windows):
        length = index % 20 + 1
        key = window[:length] + bytes(20 - length)
        print(f"{window.hex()} {length:02x} {crc32(key, POLY_A):08x} {crc32(key, POLY_B):08x}")


if __name__ == "__main__":
    main()
