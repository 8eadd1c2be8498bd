import argparse
import re
import sys


def move_rect(match, dx, dy):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="res_data[0]")
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.84)
    args = parser.parse_args()

    text = open(args.lef).read()
    start = text.find(f"  PIN {args.pin}\n")
    end = text.find(f"  END {args.pin}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"make_case: {args.lef} has no pin {args.pin}")
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    moved, count = rect.subn(lambda match: move_rect(match, args.dx, args.dy), text[start:end])
    if not count:
        sys.exit(f"make_case: pin {args.pin} has no RECT")
    with open(args.out, "w") as out:
        out.write(text[:start] + moved + text[end:])
    print(f"make_case: moved {args.pin} by ({args.dx:g}, {args.dy:g}) um in {args.out}")


if __name__ == "__main__":
    main()
