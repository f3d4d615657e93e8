#!/usr/bin/env python3
"""Exhaustive check of the normalization constants in rtl/pix_norm.sv.

The partition computes floor(sum * 16 / count) as floor(sum * R / 2^18) with
R = ceil(2^22 / count), split into a high and a low partial product at bit 10
of R. Every sum below 2^15 and every count 1..8 is checked against exact
integer division, including the split and the truncation of the low product.
"""
import sys

SHIFT = 18
SPLIT = 10


def recip(count):
    return -(-(16 << SHIFT) // count)


def mean(total_sum, count):
    r = recip(count)
    high = (total_sum * (r >> SPLIT)) & ((1 << 24) - 1)
    low = (total_sum * (r & ((1 << SPLIT) - 1))) >> SPLIT
    return (((high + low) & ((1 << 24) - 1)) >> 8) & 0xFFFF


def main():
    errors = 0
    for count in range(1, 9):
        for total_sum in range(1 << 15):
            exact = (total_sum * 16) // count
            if mean(total_sum, count) != exact & 0xFFFF:
                errors += 1
            if total_sum <= 4095 * count and exact > 0xFFF0:
                errors += 1
    for count in range(1, 9):
        print(f"count {count}: recip {recip(count)} ({recip(count).bit_length()} bits)")
    print(f"{8 << 15} cases, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
