#!/usr/bin/env bash
# Writes the sign-off command's verdict blocks (from its first line to its
# SIGNOFF line) out of release run logs, for the run records in runs/.
# usage: scripts/signoff_excerpt.sh OUT "HEADER" LOG...
# The header's lines are written as comments above the blocks, which follow
# in the order of release; SIGNOFF_ORDER names the configurations of a run
# that signed off only some.
set -eu
out=$1
header=$2
shift 2
order=${SIGNOFF_ORDER:-"dcal dcal_eco1 dcal_1100 dcal_lp dcal_2to1 dcal_lp_eco2 dcal_lp_eco3 dcal_2to1_eco1 dcal_1100_eco1"}
blocks=$(mktemp -d)
trap 'rm -rf "$blocks"' EXIT
for log in "$@"; do
    test -s "$log" || { echo "signoff_excerpt: no log $log" >&2; exit 1; }
    awk -v dir="$blocks" '
    /^signoff [0-9.a-z]+: / { name = $3; file = dir "/" name; printf "" > file; on = 1; next }
    on && /^SIGNOFF / { print >> file; close(file); on = 0; next }
    on { print >> file }
    END { if (on) { print "signoff_excerpt: a block of " name " has no SIGNOFF line" > "/dev/stderr"; exit 1 } }
    ' "$log"
done
{
    printf '%s\n' "$header" | sed 's/^/# /'
    echo "# Written by scripts/signoff_excerpt.sh from the run's logs."
    for name in $order; do
        test -s "$blocks/$name" || { echo "signoff_excerpt: no sign-off of $name" >&2; exit 1; }
        echo
        echo "# $name"
        cat "$blocks/$name"
    done
} > "$out"
