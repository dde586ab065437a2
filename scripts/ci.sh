#!/usr/bin/env bash
# Checks of every landing: function of release 1.0, ECO 1, the 1100 grade, the low-power revision, the 2:1
# derivative, ECO 2, ECO 3, the derivative's first ECO and ECO 4, placement, equivalence, the gated RTL's and the
# lane hold's proofs, the proof of ECO 2's edited netlist, the lane clocks through core resets, the directed run at
# the LMS commit, early sign-off
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result
threads=${NUM_CORES:-$(nproc)}

# Five lanes of independent configurations run side by side and share the
# threads, the lanes with mutants and layout first taking any that are left
# over. Most steps are single simulations, so a lane gets two threads even
# where that is more than its share.
share=$(( threads / 5 ))
left=$(( threads % 5 ))
[ "$share" -ge 1 ] || { share=1; left=0; }
threads_of() {
    local count=$(( share + ($1 < left ? 1 : 0) ))
    echo $(( count < 2 ? 2 : count ))
}

# $1 lane, $2 step name, then the command. A step's log goes to build/ci,
# its verdict to the lane's result file.
step() {
    local lane=$1
    local name=$2
    shift 2
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        printf 'passed %s %ds: %s\n' "$name" $((SECONDS - start)) "$*" >> "$out/$lane.result"
    else
        printf 'FAILED %s %ds: %s\n' "$name" $((SECONDS - start)) "$*" >> "$out/$lane.result"
    fi
}

failed=0

# Tools this run needs
for tool in signoff make python3 verilator openroad; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        failed=$((failed + 1))
    fi
done

# Sources of the patched configurations and the cell models, which several
# lanes read, are made once before the lanes start
step prepare sources make eco1-src dcal_lp-src dcal_2to1-src dcal_lp_eco2-src dcal_lp_eco3-src dcal_2to1_eco1-src \
    dcal_1100_eco1-src sim-cells

# Release 1.0 with coverage and mutants, its placement, proof and early sign-off
lane_release() {
    local lane=release
    local j=$(threads_of 0)
    step $lane function signoff run signoff/dcal.toml -j "$j" --only lock,design,bench,coverage,mutants \
        --out "$out/function"
    step $lane reset make reset-sim
    step $lane place make NUM_CORES="$j" ci-place
    step $lane equivalence make NUM_CORES="$j" equivalence
    step $lane early signoff run signoff/dcal.toml -j "$j" --early build/dcal/place/dcal.def --out "$out/early"
}

# ECO 1 with coverage and mutants, the 1100 grade's function, and ECO 4's function, its lane runs at the grade's
# period on release 1.2's RTL and its own, the six-edge hold at that period, and its reset run. The proof of ECO 4's
# edited netlist needs release 1.2's routed database and runs in make signoff.
lane_eco1() {
    local lane=eco1
    local j=$(threads_of 1)
    step $lane eco1-function signoff run signoff/dcal_eco1.toml -j "$j" \
        --only lock,design,bench,coverage,mutants --out "$out/eco1_function"
    step $lane grade-function signoff run signoff/dcal_1100.toml -j "$j" --only lock,design,bench \
        --out "$out/grade_function"
    step $lane grade-refuse make SIM_THREADS="$j" dcal_1100-bench-refuse dcal_1100-sat-runs
    step $lane g1-function signoff run signoff/dcal_1100_eco1.toml -j "$j" --only lock,design,bench \
        --out "$out/g1_function"
    step $lane g1-lane-runs make SIM_THREADS="$j" dcal_1100_eco1-lane-runs
    step $lane g1-six make SIM_THREADS="$j" dcal_1100_eco1-hold-delay-test
    step $lane g1-reset make dcal_1100_eco1-reset
}

# Port traces of the benches at 1.0 ns, the exact check's bad input, the low-power revision, the 1100 grade's early
# sign-off, and the derivative's first ECO's function and lane clocks
lane_lp() {
    local lane=lp
    local j=$(threads_of 3)
    step $lane trace make SIM_THREADS="$j" bench-trace bench-trace-test
    step $lane exact make SIM_THREADS="$j" ahb-errors-exact-test
    step $lane lp-function signoff run signoff/dcal_lp.toml -j "$j" --only lock,design,bench --out "$out/lp_function"
    step $lane lp-reset make dcal_lp-reset
    step $lane lp-proof make NUM_CORES="$j" dcal_lp-rtl-proof
    step $lane lp-early signoff run signoff/dcal_lp.toml -j "$j" --early build/dcal_lp/synth/dcal.v \
        --out "$out/lp_early"
    step $lane grade-synth make NUM_CORES="$j" dcal_1100-synth
    step $lane grade-early signoff run signoff/dcal_1100.toml -j "$j" --early build/dcal_1100/synth/dcal.v \
        --out "$out/grade_early"
    step $lane f1-function signoff run signoff/dcal_2to1_eco1.toml -j "$j" --only lock,design,bench \
        --out "$out/f1_function"
    step $lane f1-lane-clock make SIM_THREADS="$j" dcal_2to1_eco1-lane-clock
}

# The 2:1 derivative
lane_derivative() {
    local lane=derivative
    local j=$(threads_of 4)
    step $lane d21-function signoff run signoff/dcal_2to1.toml -j "$j" --only lock,design,bench \
        --out "$out/d21_function"
    step $lane d21-reset make dcal_2to1-reset
    step $lane d21-dr24 make SIM_THREADS="$j" dcal_2to1-dr24
    step $lane d21-six make SIM_THREADS="$j" dcal_2to1-hold-delay-test
    step $lane d21-proof make NUM_CORES="$j" dcal_2to1-rtl-proof
    step $lane d21-place make NUM_CORES="$j" dcal_2to1-place
    step $lane d21-early signoff run signoff/dcal_2to1.toml -j "$j" --early build/dcal_2to1/place/dcal.def \
        --out "$out/d21_early"
}

# ECO 2: the proof of the edited netlist, which needs release 1.4's routed
# database, its function and reset run, and the directed run at the LMS
# commit. Its RTL and bench are the derivative's, whose lane runs the DR24
# run and the six-edge hold, so this lane shows the sources equal instead.
# Then ECO 3's function and its lane clocks through core resets; the proofs
# of the forwarding hold ECOs need release 1.7's and 1.5's routed databases
# and run in make signoff.
lane_eco2() {
    local lane=eco2
    local j=$(threads_of 2)
    step $lane e2-proof make NUM_CORES="$j" dcal_lp_eco2-edit-proof dcal_lp_eco2-edit-proof-test
    step $lane e2-function signoff run signoff/dcal_lp_eco2.toml -j "$j" --only lock,design,bench \
        --out "$out/e2_function"
    step $lane e2-reset make dcal_lp_eco2-reset
    step $lane e2-sources diff -r build/dcal_2to1/src build/dcal_lp_eco2/src
    step $lane commit make SIM_THREADS="$j" commit-run commit-run-test
    step $lane e3-function signoff run signoff/dcal_lp_eco3.toml -j "$j" --only lock,design,bench \
        --out "$out/e3_function"
    step $lane e3-lane-clock make SIM_THREADS="$j" dcal_lp_eco3-lane-clock
}

lanes="release eco1 lp derivative eco2"
if grep -q '^FAILED' "$out/prepare.result"; then
    echo "preparation failed, lanes not started"
else
    lane_release &
    lane_eco1 &
    lane_lp &
    lane_derivative &
    lane_eco2 &
    wait
fi

# Every lane must have reported each of its steps
expected="release:5 eco1:7 lp:10 derivative:7 eco2:7"
passed=0
for lane in prepare $lanes; do
    echo "== $lane"
    if [ ! -s "$out/$lane.result" ]; then
        echo "   no result"
        failed=$((failed + 1))
        continue
    fi
    sed 's/^/   /' "$out/$lane.result"
    passed=$((passed + $(grep -c '^passed' "$out/$lane.result")))
    failed=$((failed + $(grep -c '^FAILED' "$out/$lane.result")))
    for name in $(sed -n 's/^FAILED \([^ ]*\) .*/\1/p' "$out/$lane.result"); do
        echo "   last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/   | /'
    done
done
for entry in $expected; do
    lane=${entry%%:*}
    count=${entry##*:}
    if [ -f "$out/$lane.result" ] && [ "$(wc -l < "$out/$lane.result")" -ne "$count" ]; then
        echo "lane $lane reported $(wc -l < "$out/$lane.result") of its $count steps"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
