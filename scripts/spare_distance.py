#!/usr/bin/env python3
import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser(description="distance from every start cell to a spare of every kind")
    parser.add_argument("--bound", type=float, required=True, help="Manhattan distance in um")
    parser.add_argument("--kinds", required=True, help="comma-separated spare kinds")
    parser.add_argument("positions")
    args = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(("PASS " if ok else "FAIL ") + text)

    cells = []
    spares = {}
    with open(args.positions) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) != 5 or fields[0] not in ("cell", "spare"):
                    raise ValueError
                x, y = float(fields[3]), float(fields[4])
            except ValueError:
                item(False, f"{args.positions}:{number}: line not read: {line.strip()}")
                continue
            if fields[0] == "cell":
                cells.append((fields[2], x, y))
            else:
                spares.setdefault(fields[1], []).append((x, y))

    kinds = [kind for kind in args.kinds.split(",") if kind]
    if not cells:
        item(False, "no start cells read")
    if not kinds:
        item(False, "no spare kinds given")
    if cells:
        points = numpy.array([(x, y) for _, x, y in cells])
        for kind in kinds:
            if kind not in spares:
                item(False, f"{kind}: no spare of this kind")
                continue
            placed = numpy.array(spares[kind])
            nearest = numpy.full(len(points), numpy.inf)
            for x, y in placed:
                nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
            worst = int(numpy.argmax(nearest))
            item(nearest[worst] <= args.bound,
                 f"{kind}: {len(placed)} spares, farthest start cell {cells[worst][0]} at "
                 f"{nearest[worst]:.2f} um (at most {args.bound:.2f} um)")
    unknown = sorted(set(spares) - set(kinds) - {"tielo", "tiehi"})
    if unknown:
        item(False, f"spares of kinds not asked for: {', '.join(unknown)}")
    print(f"check_spare_distance: {len(cells)} start cells, {sum(map(len, spares.values()))} spares; "
          f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
