#!/usr/bin/env python3
# ============================================================================
# value_weight_enumeration.py : value weights with one sum bit inverted
# ============================================================================

import argparse
import sys

MASK = (1 << 33) - 1
KEPT_LOW = 15
KEPT_HIGH = 32


def invert(value, width):
    return ~value & ((1 << width) - 1)


def rows(select, fraction):
    square = fraction * fraction
    cube = square * fraction
    if select == 0:
        return (invert(cube, 34), 0, square << 11, invert(fraction << 20, 34), 16385)
    if select == 1:
        return (cube, cube << 1, invert(square << 12, 34), invert(square << 10, 34), 0x0_8000_4002)
    return (invert(cube, 34), invert(cube << 1, 34), square << 12, fraction << 20, 16386)


def numerator(select, fraction, flipped_bit=None):
    cube_row, double_cube_row, square_row, mixed_row, constant = rows(select, fraction)
    partial = (cube_row + double_cube_row + square_row) & MASK
    if flipped_bit is not None:
        partial ^= 1 << flipped_bit
    return (partial + mixed_row + constant) & MASK


def kept(value):
    word = (value >> KEPT_LOW) & ((1 << (KEPT_HIGH - KEPT_LOW + 1)) - 1)
    return word - (1 << 18) if word & (1 << 17) else word


# Reference weights as the specification defines them
def rnd(value, shift):
    half = 1 << (shift - 1)
    return (value + half) >> shift if value >= 0 else -((-value + half) >> shift)


def specified(select, f):
    if select == 0:
        return rnd(-f**3 + 2048 * f**2 - 1048576 * f, 15)
    if select == 1:
        return rnd(3 * f**3 - 5120 * f**2 + 2**31, 15)
    return rnd(-3 * f**3 + 4096 * f**2 + 1048576 * f, 15)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, default=1, help="bit of the three-row sum to invert")
    arguments = parser.parse_args()

    # The rows must first give the specified weights
    mismatches = 0
    for select in range(3):
        for f in range(1024):
            if kept(numerator(select, f)) != specified(select, f):
                mismatches += 1
    if mismatches:
        print(f"FAIL {mismatches} weights of the unchanged sum differ from the specification")
        return 1

    changed = []
    closest = None
    for select in range(3):
        for f in range(1024):
            clean = numerator(select, f)
            if kept(numerator(select, f, arguments.bit)) != kept(clean):
                changed.append((select, f))
            low = clean & ((1 << KEPT_LOW) - 1)
            margin = min(low, (1 << KEPT_LOW) - 1 - low)
            if closest is None or margin < closest[0]:
                closest = (margin, select, f, low)

    print(f"3072 weights checked, bit {arguments.bit} of the three-row sum inverted")
    print(f"closest low part to a carry or borrow: {closest[3]} (margin {closest[0]}) "
          f"at weight {closest[1]}, fraction {closest[2]}")
    if changed:
        examples = ", ".join(f"weight {s} f {f}" for s, f in changed[:5])
        print(f"FAIL {len(changed)} weights change in bits {KEPT_HIGH}:{KEPT_LOW} ({examples})")
        return 1
    print(f"PASS no weight changes in bits {KEPT_HIGH}:{KEPT_LOW}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
