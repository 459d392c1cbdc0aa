#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE = 0.001  # um


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


# A span on an edge keeps its depth from that edge, so edge pins stay on
# their edges. Other spans keep their width and have the centre scaled.
def rescale(low, high, size, new_size):
    if low <= TOLERANCE and high >= size - TOLERANCE:
        return 0.0, new_size
    if low <= TOLERANCE:
        return low, high
    if high >= size - TOLERANCE:
        return new_size - (size - low), new_size
    centre = (low + high) / 2 * new_size / size
    half = (high - low) / 2
    return centre - half, centre + half


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Old and new outline
    lines = open(arguments.reference).read().splitlines()
    sizes = [line for line in lines if re.match(r"\s*SIZE\s", line)]
    if len(sizes) != 1:
        sys.exit(f"make_revision: {arguments.reference} holds {len(sizes)} SIZE statements, not one")
    words = sizes[0].split()
    if len(words) != 5 or words[2] != "BY" or words[4] != ";":
        sys.exit(f"make_revision: SIZE statement '{sizes[0].strip()}' is not read")
    width, height = float(words[1]), float(words[3])
    if not (0 < arguments.width < width and 0 < arguments.height < height):
        sys.exit(f"make_revision: the new SIZE must be smaller than {number(width)} BY {number(height)}")

    # Rescaled abstract
    name = arguments.reference.split("/")[-1]
    out = [f"# Made by tests/cases/lef_order/make_revision.py from {name} at SIZE "
           f"{number(arguments.width)} BY {number(arguments.height)}"]
    for line in lines:
        words = line.split()
        indent = line[:len(line) - len(line.lstrip())]
        if words[:1] == ["SIZE"]:
            out.append(f"{indent}SIZE {number(arguments.width)} BY {number(arguments.height)} ;")
        elif words[:1] == ["RECT"]:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"make_revision: RECT statement '{line.strip()}' is not read")
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            x1, x2 = rescale(x1, x2, width, arguments.width)
            y1, y2 = rescale(y1, y2, height, arguments.height)
            out.append(f"{indent}RECT  {number(x1)} {number(y1)} {number(x2)} {number(y2)} ;")
        elif words[:1] in (["POLYGON"], ["ORIGIN"], ["VIA"]):
            sys.exit(f"make_revision: '{line.strip()}' is not handled")
        else:
            out.append(line)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
