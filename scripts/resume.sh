#!/usr/bin/env bash
# usage: scripts/resume.sh STAMP LOG FILE... -- COMMAND...
# Runs COMMAND, its output to LOG, unless it passed before on the same
# content of the FILEs and of the project's sources; a pass writes STAMP.
set -u
cd "$(dirname "$0")/.."
stamp=$1
log=$2
shift 2
files=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    files+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "resume: no command after --"
    exit 2
fi
shift

hash=$( (git ls-files -- Makefile rtl model tb constraints flow eco scripts signoff designs | sort | xargs sha256sum
    for file in "${files[@]}"; do sha256sum "$file" 2>/dev/null || echo "missing $file"; done) | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "resume: $stamp passed before on the same inputs, not run again" | tee -a "$log"
    exit 0
fi
rm -f "$stamp"
"$@" >"$log" 2>&1 || exit $?
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp"
