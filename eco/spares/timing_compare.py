#!/usr/bin/env python3
import collections
import pathlib
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(maxsplit=4)
        if len(fields) != 5:
            raise SystemExit(f"spares timing: {path}:{number} not read")
        mode, corner, side, slack, endpoint = fields
        slacks[(mode, corner, side, endpoint)] = float(slack)
    if not slacks:
        raise SystemExit(f"spares timing: {path} is empty")
    return slacks


def main():
    folder = pathlib.Path(sys.argv[1])
    unit = sys.argv[2]
    to_ps = 1000.0 if unit == "ns" else 1.0
    print(f"{'mode':6} {'corner':6} {'check':6} {'start ' + unit:>9} {'result ' + unit:>9} {'change':>8}  "
          f"{'endpoints':>9}  largest loss")
    for mode in ("func", "shift"):
        start = read(folder / f"start_{mode}.txt")
        result = read(folder / f"result_{mode}.txt")
        groups = collections.defaultdict(list)
        for key, slack in start.items():
            groups[key[1:3]].append(key)
        for (corner, side), keys in sorted(groups.items()):
            missing = [key for key in keys if key not in result]
            worst_start = min(start[key] for key in keys)
            worst_result = min(slack for key, slack in result.items() if key[1:3] == (corner, side))
            losses = sorted((start[key] - result[key], key[3]) for key in keys if key in result)
            loss, endpoint = losses[-1]
            check = "setup" if side == "max" else "hold"
            print(f"{mode:6} {corner:6} {check:6} {worst_start:9.4f} {worst_result:9.4f} "
                  f"{worst_result - worst_start:+8.4f}  {len(keys):9d}  {loss * to_ps:.1f} ps at {endpoint}"
                  + (f"; {len(missing)} endpoints not timed in the result" if missing else ""))


if __name__ == "__main__":
    main()
