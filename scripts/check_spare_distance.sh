#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/check_spare_distance.sh BOUND_UM KINDS DATABASE"
bound=${1:?$usage}
kinds=${2:?$usage}
database=${3:?$usage}
work=$(mktemp -d /tmp/check_spare_distance.XXXXXX)

if ! cp "$database" "$work/design.odb"; then
    echo "FAIL inputs: $database not read"
    echo "check_spare_distance: 0 passed, 1 failed"
    exit 1
fi
DATABASE=$work/design.odb POSITIONS=$work/positions.txt timeout 900 openroad -exit -no_splash -threads 1 \
    scripts/spare_positions.tcl >"$work/positions.log" 2>&1
status=$?
rm -f "$work/design.odb"
if [ $status -ne 0 ] || [ ! -s "$work/positions.txt" ]; then
    echo "FAIL positions: openroad ended with $status, see $work/positions.log"
    echo "check_spare_distance: 0 passed, 1 failed"
    exit 1
fi
python3 scripts/spare_distance.py --bound "$bound" --kinds "$kinds" "$work/positions.txt"
