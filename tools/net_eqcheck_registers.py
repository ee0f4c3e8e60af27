#!/usr/bin/env python3
"""How the read-select proof matched registers: bits paired by name, and free bits that the hints relate."""

import argparse
import json
import re
import sys

GOLDEN_CELL = re.compile(r"^\s*\\\$a?dffe?\s")
GOLDEN_WIDTH = re.compile(r"\.WIDTH\(32'd(\d+)\)")
GOLDEN_Q = re.compile(r"\.Q\(\\?(\S+)\s*\)")
CANDIDATE_CELL = re.compile(r"^\s*\\\$_DFF[A-Z0-9_]*_\s+\\(\S+)\$_DFF[A-Z0-9_]*_\s")
HINT_WORD = re.compile(r"^word (\w+) = (\w+):\\(\S+)$")
HINT_MAP = re.compile(r"^map (\w+) = ")


def golden_bits(path):
    """Register bits of a reference, named as the generic gates name them."""
    bits = set()
    width = None
    in_cell = False
    with open(path) as handle:
        for line in handle:
            if GOLDEN_CELL.match(line):
                in_cell = True
                width = 1
                continue
            if not in_cell:
                continue
            match = GOLDEN_WIDTH.search(line)
            if match:
                width = int(match.group(1))
            match = GOLDEN_Q.search(line)
            if match:
                name = match.group(1)
                bits.update([name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)])
                in_cell = False
    return bits


def candidate_bits(path):
    with open(path) as handle:
        return {match.group(1) for match in map(CANDIDATE_CELL.match, handle) if match}


def words(bits):
    """Bits grouped by register, as 'name (n bits)'."""
    groups = {}
    for bit in bits:
        groups.setdefault(re.sub(r"\[\d+\]$", "", bit), []).append(bit)
    return ", ".join("%s (%d bits)" % (name, len(groups[name])) for name in sorted(groups)) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden", help="reference of the release")
    parser.add_argument("candidate", help="generic gates of the RTL")
    parser.add_argument("hints")
    parser.add_argument("--report", help="eqcheck report, for the outcome of each link of the hints")
    args = parser.parse_args()

    golden = golden_bits(args.golden)
    candidate = candidate_bits(args.candidate)
    if not golden or not candidate:
        sys.exit("no registers read from %s or %s" % (args.golden, args.candidate))

    # HINT NAMES
    named = {}
    mapped = set()
    with open(args.hints) as handle:
        for line in handle:
            match = HINT_WORD.match(line.strip())
            if match:
                named[match.group(1)] = (match.group(2), match.group(3))
            match = HINT_MAP.match(line.strip())
            if match:
                mapped.add(named[match.group(1)][1])
    release_named = {bit for design, bit in named.values() if design == "release"}

    # MATCHING
    paired = golden & candidate
    golden_free = golden - candidate
    candidate_free = candidate - golden
    print("register bits: golden %d, candidate %d" % (len(golden), len(candidate)))
    print("paired by name: %d bits" % len(paired))
    print("free in the golden: %s" % words(golden_free))
    print("free in the candidate: %s" % words(candidate_free))
    print("hints: %d candidate bits given by map lines of %d golden bits" % (len(mapped), len(release_named)))
    if args.report:
        with open(args.report) as handle:
            print("hints outcome: %s" % json.load(handle).get("hints", "none"))

    # OUTCOME
    unrelated = (candidate_free - mapped) | (golden_free - release_named)
    if unrelated:
        sys.exit("free bits that no hint relates: %s" % words(unrelated))
    if mapped & paired:
        sys.exit("map lines for bits paired by name: %s" % words(mapped & paired))


if __name__ == "__main__":
    main()
