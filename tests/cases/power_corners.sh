#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

level=${1:-tap_adapt_asap7}
database=${2:-build/$level/results/6_final.odb}
if [ ! -f "$database" ]; then
    echo "power_corners case: no database at $database"
    exit 1
fi
work=$(mktemp -d /tmp/power_corners_cases.XXXXXX)

# a copy of the database cut off after its first megabyte, as an interrupted copy leaves it
head -c 1000000 "$database" >"$work/cut.odb"
scripts/power_corners.sh "$level" "$work/cut.odb" >"$work/cut.out" 2>&1
status=$?
rm -f "$work/cut.odb"
sed 's/^/    /' "$work/cut.out"
if [ $status -ne 0 ] && grep -q '^FAIL .*netlist or cell models not written' "$work/cut.out" \
        && ! grep -q '^FIGURE ' "$work/cut.out"; then
    echo "power_corners case cut database: failed as expected (exit $status)"
    exit 0
fi
echo "power_corners case cut database: not caught (exit $status)"
exit 1
