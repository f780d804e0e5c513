#!/usr/bin/env bash
set -o pipefail
export PYTHONDONTWRITEBYTECODE=1
body=$(dirname "$0")/$1
shift

if ! command -v openroad >/dev/null; then
    echo "FAIL read: openroad is not on PATH"
    exit 2
fi

log=$(mktemp)
trap 'rm -f "$log"' EXIT
# the shell's own notice of an aborted job is dropped with its stderr
exec 3>&2 2>/dev/null
openroad -python -exit -no_splash "$body" "$@" 2>&1 \
    | grep --line-buffered -v -E "ORD-0039|^\[INFO ODB|^ *[0-9]+# |^Stack trace" | tee "$log"
status=${PIPESTATUS[0]}
exec 2>&3 3>&-

# the database reader aborts on a DEF that it can't parse, before any verdict
verdict=$(grep -E "^(PASS|FAIL)" "$log" | tail -n 1)
if [ -z "$verdict" ] && grep -q "^\[ERROR ODB" "$log"; then
    echo "FAIL read: the database reader stopped with exit status $status"
    exit 2
fi
if [ -z "$verdict" ]; then
    echo "FAIL error: the check stopped with exit status $status and no verdict"
    exit 2
fi
if [ "$status" -ne 0 ] && [ "$verdict" = "PASS" ]; then
    echo "FAIL error: the check passed but stopped with exit status $status"
    exit 2
fi
if [ "$status" -eq 0 ] && [ "$verdict" != "PASS" ]; then
    exit 1
fi
exit "$status"
