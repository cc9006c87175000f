#!/usr/bin/env bash
# Symi-DE: route the ECO stage's touched nets, a new session for each
# attempt that stops on DRT-1231 (eco_route.tcl exits with status 3), at
# most three. Nothing to route when the ECO stage passed the routed
# database on (no eco_placed.odb).
# Usage: eco_route.sh BUILD_DIR OPENROAD-COMMAND...
set -u
build=$1
shift
if [ ! -f "$build/eco_placed.odb" ]; then
    exit 0
fi
for attempt in 1 2 3; do
    ECO_ATTEMPT=$attempt "$@" -log "$build/eco_route_$attempt.log" flow/eco_route.tcl
    status=$?
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
done
echo "eco_route: three attempts stopped on DRT-1231" >&2
exit 1
