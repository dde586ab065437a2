#!/usr/bin/env bash
# make release: the nine configurations laid out one after another at the
# released thread count, so that each database comes out at its released
# hash; then the nine sign-offs under the release bars, each followed by our
# own checks of its design, in three streams side by side; the survivors'
# proofs; and the verdict over every configuration's record.
#
# The streams are balanced on the times of release 1.7's run REL10 (sign-off
# and own checks: release 1.0 36 minutes, ECO 1 34, the grade 25, the
# revision 54, the derivative 78, ECO 2 about 70). The part of the
# derivative's and ECO 2's checks that makes reports in the revision's folder
# or reads its sign-off report runs in the revision's stream after the
# revision's own checks, so that no two streams write one folder. The
# revision's checks set its power by kind beside release 1.1's, from ECO 1's
# sign-off, so they wait for that sign-off (REL11 ran them before it, and
# that check failed for want of ECO 1's power report). ECO 3 and the
# derivative's first ECO run at the ends of streams c and b, and their checks
# that write clock reports in release 1.7's and 1.5's folders run at the end
# of stream a, after ECO 2's and the derivative's own. ECO 4 follows the
# grade in stream a, which waited about 20 minutes for ECO 3 in REL12, and its
# checks that write clock reports in release 1.2's folder come after the
# grade's own.
set -u
cd "$(dirname "$0")/.."

out=build/release
rm -rf "$out"
mkdir -p "$out"
layout_threads=${NUM_CORES:-8}
stream_threads=${RELEASE_STREAM_CORES:-5}
flags=SIGNOFF_FLAGS=--release

log() {
    printf '%s %s\n' "$(date -u +%H:%M:%S)" "$*" | tee -a "$out/steps.txt"
}

# $1 stream, then make's targets; the step's output goes to the stream's log
step() {
    local stream=$1
    shift
    local start=$SECONDS
    log "$stream start: make $*"
    if make --no-print-directory "$flags" NUM_CORES="$stream_threads" "$@" >> "$out/$stream.log" 2>&1; then
        log "$stream done $((SECONDS - start))s: make $*"
    else
        log "$stream FAILED $((SECONDS - start))s: make $*"
    fi
}

wait_for() {
    while [ ! -e "$out/$1.done" ]; do
        sleep 10
    done
}

log "layouts and views at $layout_threads threads, then three streams at $stream_threads threads each"
if ! make --no-print-directory "$flags" NUM_CORES="$layout_threads" signoff-views signoff-sources \
        > "$out/views.log" 2>&1; then
    log "FAILED: layouts, views or sources (build/release/views.log)"
    tail -20 "$out/views.log"
    exit 1
fi
log "layouts, views and sources done"

stream_a() {
    step a signoff-dcal_lp-run
    wait_for dcal_eco1
    step a signoff-dcal_lp-checks
    wait_for dcal_2to1
    step a signoff-dcal_2to1-checks-lp
    wait_for dcal_lp_eco2
    step a signoff-dcal_lp_eco2-checks-lp
    step a signoff-dcal_1100-run
    step a signoff-dcal_1100-checks
    step a signoff-dcal_1100_eco1-run
    step a signoff-dcal_1100_eco1-checks
    wait_for dcal_lp_eco3
    step a signoff-dcal_lp_eco3-checks-release
    wait_for dcal_2to1_eco1
    step a signoff-dcal_2to1_eco1-checks-release
}

stream_b() {
    step b signoff-dcal_2to1-run
    touch "$out/dcal_2to1.done"
    step b signoff-dcal_2to1-checks-own
    step b signoff-dcal-run
    step b signoff-dcal-checks
    step b signoff-dcal_2to1_eco1-run
    step b signoff-dcal_2to1_eco1-checks-own
    touch "$out/dcal_2to1_eco1.done"
}

stream_c() {
    step c signoff-dcal_eco1-run
    touch "$out/dcal_eco1.done"
    step c signoff-dcal_lp_eco2-run
    touch "$out/dcal_lp_eco2.done"
    step c signoff-dcal_lp_eco2-checks-own
    step c signoff-dcal_eco1-checks
    step c signoff-dcal_lp_eco3-run
    step c signoff-dcal_lp_eco3-checks-own
    touch "$out/dcal_lp_eco3.done"
    step c signoff-survivors
}

# Three sign-offs that start together peaked at 34.7 GB in run V1 on a 47 GB
# machine, most of it in their first minutes, so the streams start four
# minutes apart
stream_a & a=$!
sleep 240
stream_b & b=$!
sleep 240
stream_c & c=$!
wait $a $b $c

log "verdict"
make --no-print-directory signoff-verdict 2>&1 | tee -a "$out/steps.txt"
status=${PIPESTATUS[0]}
log "make release exit $status"
exit "$status"
