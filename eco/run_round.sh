#!/bin/bash
# eco/run_round.sh COMMAND... - runs an ECO round script in at most three
# OpenROAD sessions. A session that ends with status 3 has met pins without
# access in its detailed routing and listed their nets (eco/access.tcl); the
# next session routes with those nets' wires taken off first. ECO_SESSION
# tells the script which session it is.
for session in 1 2 3; do
    status=0
    ECO_SESSION=$session "$@" || status=$?
    if [ "$status" -ne 3 ]; then
        exit "$status"
    fi
    echo "run_round: session $session met pins without access; the round runs again"
done
echo "run_round: three sessions met pins without access" >&2
exit 1
