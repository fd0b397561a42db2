#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

level=${1:-tap_adapt_asap7}
views=$(realpath -m "${2:-build/$level/views}")
if [ ! -d "$views" ]; then
    echo "read_views cases: no views at $views"
    exit 1
fi
work=$(mktemp -d /tmp/read_views_cases.XXXXXX)
passed=0
failed=0

# a copy of the views with one file edited, the others linked
edit_view() {
    local name=$1 view=$2 edit=$3
    mkdir -p "$work/$name"
    ln -s "$views"/* "$work/$name/"
    rm "$work/$name/$view"
    eval "$edit" <"$views/$view" >"$work/$name/$view"
    if cmp -s "$views/$view" "$work/$name/$view"; then
        echo "case $name: the edit changed nothing in $view"
        failed=$((failed + 1))
        return 1
    fi
}

# the item that must fail and one that must still pass
expect_failure() {
    local name=$1 item=$2 kept=$3
    scripts/read_views.sh "$level" "$work/$name" >"$work/$name.out" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $item:" "$work/$name.out" && grep -q "^PASS $kept:" "$work/$name.out"; then
        echo "case $name: read-back failed as expected (exit $status)"
        passed=$((passed + 1))
    else
        echo "case $name: not caught (exit $status)"
        failed=$((failed + 1))
    fi
    grep -E "^FAIL $item:|^FAIL .* messages: .*ERROR|^read_views" "$work/$name.out" | sed 's/^/    /'
}

edit_view lef_pin tap_adapt.lef "sed '/^  PIN paddr\[3\]$/,/^  END paddr\[3\]$/d'" &&
    expect_failure lef_pin "LEF pins" "LEF pin layers"
edit_view liberty_truncated tap_adapt_typ.lib "head -c $(($(stat -c %s "$views/tap_adapt_typ.lib") / 2))" &&
    expect_failure liberty_truncated "Liberty typ" "Liberty fast"

echo "read_views cases on $level: $passed passed, $failed failed (logs in $work)"
[ $failed -eq 0 ]
