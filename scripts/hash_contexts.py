#!/usr/bin/env python3
"""Contexts that the tag hash reaches in each slice.

Prints the table of the specification, section Tag hash: for each
NUM_SLICES from 2 to 5 and each slice, how many of its 512 context indexes
some tag reaches, and how many values of the 16-bit fold h fall on each
reached context (fewest and most). The hash is the specification's:

    h[15:0]  = tag[31:16] ^ tag[15:0]
    ctx[8:0] = h[8:0] ^ {2'b00, h[15:9]}
    sel[7:0] = h[15:8] ^ {h[0], h[7:1]}
    slice    = sel mod NUM_SLICES

Every value of h comes from 65,536 tags, so counting h is counting tags.
The script checks the specification's example rows first and exits with
status 1 if one of them differs.
"""

import sys

CONTEXTS = 512

EXAMPLES = [  # tag, h, ctx, sel, slice with 5 slices
    (0x00000000, 0x0000, 0x000, 0x00, 0),
    (0x00000001, 0x0001, 0x001, 0x80, 3),
    (0x12345678, 0x444C, 0x06E, 0x62, 3),
    (0xDEADBEEF, 0x6042, 0x072, 0x41, 0),
    (0x80000000, 0x8000, 0x040, 0x80, 3),
]


def fold(tag):
    return ((tag >> 16) ^ tag) & 0xFFFF


def context(h):
    return (h & 0x1FF) ^ (h >> 9)


def select(h):
    return ((h >> 8) & 0xFF) ^ (((h & 1) << 7) | ((h >> 1) & 0x7F))


def main():
    for tag, h, ctx, sel, slice_5 in EXAMPLES:
        got = (fold(tag), context(fold(tag)), select(fold(tag)), select(fold(tag)) % 5)
        if got != (h, ctx, sel, slice_5):
            print(f"example 0x{tag:08X}: got {got}, the specification gives {(h, ctx, sel, slice_5)}")
            return 1

    rows = []
    for slices in range(2, 6):
        counts = [[0] * CONTEXTS for _ in range(slices)]
        for h in range(1 << 16):
            counts[select(h) % slices][context(h)] += 1
        for index, per_context in enumerate(counts):
            reached = [n for n in per_context if n]
            rows.append((slices, index, len(reached), min(reached), max(reached)))

    header = ("NUM_SLICES", "Slice", "Contexts reached", "Values of h a context")
    widths = [max(len(header[i]), 12) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(text.ljust(w) for text, w in zip(header, widths)).rstrip())
    print(rule)
    for slices, index, reached, low, high in rows:
        spread = f"{low}" if low == high else f"{low} to {high}"
        cells = (str(slices), str(index), f"{reached} of {CONTEXTS}", spread)
        print("  ".join(text.ljust(w) for text, w in zip(cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
