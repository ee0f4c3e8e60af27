#!/usr/bin/env python3
"""Write the eqcheck hints that relate release 1.2.1's read selects to the split ones."""

import argparse

TILES = 4
PORTS = 3
HIGHS = 4


def release_bit(tile, port, high):
    return tile * PORTS * HIGHS + port * HIGHS + high


def tile_bit(tile, port, choice):
    return tile * PORTS * 3 + port * 3 + choice


def cross_bit(port, half, row):
    return port * 4 + half * 2 + row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("middle", help="release 1.2.1 as generic gates, beside the hints")
    parser.add_argument("out")
    args = parser.parse_args()

    # CHAIN
    # The release's reference pairs by name with its own gates, and those
    # gates with the candidate's, but for the read selects.
    lines = ["middle release %s mce_engine" % args.middle, "chain release", "link A release", "link release B"]

    # SELECT BITS
    for tile in range(TILES):
        for port in range(PORTS):
            for high in range(HIGHS):
                lines.append("word S%d_%d_%d = release:\\u_net.select_high_q[%d]"
                             % (tile, port, high, release_bit(tile, port, high)))
            for choice in range(3):
                lines.append("word T%d_%d_%d = B:\\u_net.select_tile_q[%d]"
                             % (tile, port, choice, tile_bit(tile, port, choice)))
    for port in range(PORTS):
        for half in range(2):
            for row in range(2):
                lines.append("word C%d_%d_%d = B:\\u_net.select_cross_q[%d]"
                             % (port, half, row, cross_bit(port, half, row)))

    # TILE SELECTS
    # High index h lies in half h mod 2 as row h / 2; tiles 0 and 1 are north.
    for tile in range(TILES):
        half = tile // 2
        for port in range(PORTS):
            lines.append("map T%d_%d_0 = S%d_%d_%d" % (tile, port, tile, port, half))
            lines.append("map T%d_%d_1 = S%d_%d_%d" % (tile, port, tile, port, 2 + half))
            lines.append("map T%d_%d_2 = S%d_%d_%d | S%d_%d_%d"
                         % (tile, port, tile, port, 1 - half, tile, port, 3 - half))

    # CROSS SELECTS
    # A half sends the row that one of the other half's tiles reads.
    for port in range(PORTS):
        for half in range(2):
            for row in range(2):
                readers = ["S%d_%d_%d" % (tile, port, 2 * row + half) for tile in range(TILES) if tile // 2 != half]
                lines.append("map C%d_%d_%d = %s" % (port, half, row, " | ".join(readers)))

    # RELEASE SELECTS
    # Once loaded, each port's select is one-hot and tile k's is tile 0's
    # turned by k.
    for port in range(PORTS):
        lines.append("inv " + " | ".join("S0_%d_%d" % (port, high) for high in range(HIGHS)))
        for first in range(HIGHS):
            for second in range(first + 1, HIGHS):
                lines.append("inv ~(S0_%d_%d & S0_%d_%d)" % (port, first, port, second))
        for tile in range(1, TILES):
            for high in range(HIGHS):
                lines.append("inv S%d_%d_%d == S0_%d_%d" % (tile, port, high, port, (high - tile) % HIGHS))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
