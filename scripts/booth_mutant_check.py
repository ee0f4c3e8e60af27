#!/usr/bin/env python3
"""Exhaustive check of the beta product with one partial-product bit forced.

The product stage of rtl/mce_tile_lane.sv is transcribed bit for bit, with
the Booth recoding of rtl/mce_tile.sv. For every beta and every energy
change it checks that the transcription gives (beta * delta) >> 16, and
that forcing bit 0 of the doubled magnitude of digit DIGIT to 1 never
changes the acceptance against any 12-bit threshold. It stops at the first
block of betas with a fault and exits 1; --digit 7 forces the bit of digit
7 instead, which must fail.
"""
import argparse
import sys

import numpy as np

PRODUCT_BIAS = 0xAAAB0000
MASK17 = 0x1FFFF
MASK32 = 0xFFFFFFFF
THRESHOLD_MAX = 4095
BLOCK = 64  # betas per step


def booth_digits(beta):
    extended = beta << 1
    negate = np.zeros((8,) + beta.shape, dtype=np.int64)
    one = np.zeros((9,) + beta.shape, dtype=np.int64)
    two = np.zeros((8,) + beta.shape, dtype=np.int64)
    for digit in range(8):
        triplet = (extended >> (2 * digit)) & 7
        bit2 = triplet >> 2
        bit1 = (triplet >> 1) & 1
        bit0 = triplet & 1
        negate[digit] = bit2 & (1 - (bit1 & bit0))
        one[digit] = bit1 ^ bit0
        two[digit] = ((triplet == 3) | (triplet == 4)).astype(np.int64)
    one[8] = (extended >> 16) & 1
    return negate, one, two


def scaled(delta, negate, one, two, forced_digit, forced_bit):
    """product[31:16] of the lane, as a signed value."""
    signed17 = delta & MASK17                 # {delta[15], delta}
    doubled = (delta << 1) & MASK17           # {delta, 1'b0}
    product = np.full(np.broadcast_shapes(delta.shape, negate[0].shape), PRODUCT_BIAS, dtype=np.int64)
    for digit in range(8):
        magnitude_two = two[digit] * doubled
        if digit == forced_digit:
            magnitude_two = magnitude_two | (1 << forced_bit)
        magnitude = (one[digit] * signed17) | magnitude_two
        partial = magnitude ^ (negate[digit] * MASK17)
        product = product + (negate[digit] << (2 * digit))
        product = product + ((partial ^ 0x10000) << (2 * digit))
    partial = one[8] * signed17
    product = (product + ((partial ^ 0x10000) << 16)) & MASK32
    high = product >> 16
    return np.where(high >= 0x8000, high - 0x10000, high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digit", type=int, default=0)
    parser.add_argument("--bit", type=int, default=0)
    args = parser.parse_args()

    delta = np.arange(-32768, 32768, dtype=np.int64)[None, :]
    transcription_faults = 0
    decision_faults = 0
    example = None
    for first in range(0, 1 << 16, BLOCK):
        beta = np.arange(first, first + BLOCK, dtype=np.int64)[:, None]
        negate, one, two = booth_digits(beta)
        gold = scaled(delta, negate, one, two, None, 0)
        mutant = scaled(delta, negate, one, two, args.digit, args.bit)
        transcription_faults += int(np.count_nonzero(gold != (beta * delta) >> 16))
        same = (gold == mutant) | ((gold <= 0) & (mutant <= 0)) \
            | ((gold > THRESHOLD_MAX) & (mutant > THRESHOLD_MAX))
        faults = np.argwhere(~same)
        decision_faults += len(faults)
        if len(faults) or transcription_faults:
            if len(faults):
                b, d = faults[0]
                example = (first + b, int(delta[0, d]), int(gold[b, d]), int(mutant[b, d]))
            print(f"stopped at the betas from 0x{first:04X}")
            break

    print(f"transcription against (beta * delta) >> 16: {transcription_faults} faults")
    print(f"digit {args.digit} bit {args.bit} forced: {decision_faults} pairs decide differently")
    if example:
        print("first: beta 0x%04X, delta %d, product %d, with the bit forced %d" % example)
    return 1 if transcription_faults or decision_faults else 0


if __name__ == "__main__":
    sys.exit(main())
