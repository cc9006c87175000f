#!/usr/bin/env bash
# Symi-DE: route an ECO's touched nets, a new session for each attempt that
# stops on DRT-1231 (eco_route.tcl exits with status 3), at most four. On
# flow-7 the third session was the first to pass every pin. Nothing to
# route when the ECO stage passed the routed database on (no input database).
# ROUTE_LABEL, ROUTE_PLACED and ROUTE_DB choose the reports and databases
# (eco_route.tcl); the defaults are the ECO stage's.
# Usage: eco_route.sh BUILD_DIR OPENROAD-COMMAND...
set -u
build=$1
shift
label=${ROUTE_LABEL:-eco}
placed=${ROUTE_PLACED:-$build/eco_placed.odb}
if [ ! -f "$placed" ]; then
    if [ "$label" = eco ]; then
        exit 0
    fi
    echo "eco_route: no database $placed to route" >&2
    exit 1
fi
for attempt in 1 2 3 4; do
    ECO_ATTEMPT=$attempt "$@" -log "$build/${label}_route_$attempt.log" flow/eco_route.tcl
    status=$?
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
done
echo "eco_route: four attempts stopped on DRT-1231" >&2
exit 1
