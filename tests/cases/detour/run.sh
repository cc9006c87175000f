#!/usr/bin/env bash
# The detour stage's net list on its cases (README.rst): the good pair must
# list bus[1] alone, and the unreadable file must stop the script.
# Usage: run.sh good | run.sh bad
set -u
here=$(dirname "$0")
out=$(mktemp)
trap 'rm -f "$out"' EXIT
case ${1:-} in
good)
    python3 "$here/../../../flow/detour.py" "$here/before.spef" "$here/after.spef" "$out" || exit 1
    if [ "$(cat "$out")" != "bus[1]" ]; then
        echo "detour case: listed '$(tr '\n' ' ' < "$out")', expected bus[1] alone" >&2
        exit 1
    fi
    ;;
bad)
    python3 "$here/../../../flow/detour.py" "$here/before.spef" "$here/unreadable.spef" "$out"
    ;;
*)
    echo "usage: run.sh good|bad" >&2
    exit 2
    ;;
esac
