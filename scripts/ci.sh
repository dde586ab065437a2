#!/usr/bin/env bash
# Checks of every landing: function of release 1.0, ECO 1, the 1100 grade, the low-power revision and the 2:1
# derivative, placement, equivalence, the gated RTL's and the lane hold's proofs, early sign-off
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
threads=${NUM_CORES:-8}

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed"
    else
        failed=$((failed + 1))
        echo "   FAILED, last lines of $out/$name.log:"
        tail -25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# Tools this run needs
for tool in signoff make python3 verilator openroad; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        failed=$((failed + 1))
    fi
done

step function signoff run signoff/dcal.toml -j "$threads" --only lock,design,bench,coverage,mutants --out "$out/function"
step eco1-src make eco1-src
step eco1-function signoff run signoff/dcal_eco1.toml -j "$threads" --only lock,design,bench,coverage,mutants \
    --out "$out/eco1_function"
step grade-function signoff run signoff/dcal_1100.toml -j "$threads" --only lock,design,bench --out "$out/grade_function"
step grade-refuse make dcal_1100-bench-refuse dcal_1100-sat-runs
step trace make bench-trace bench-trace-test
step reset make reset-sim
step place make NUM_CORES="$threads" ci-place
step equivalence make NUM_CORES="$threads" equivalence
step early signoff run signoff/dcal.toml -j "$threads" --early build/dcal/place/dcal.def --out "$out/early"
step grade-synth make NUM_CORES="$threads" dcal_1100-synth
step grade-early signoff run signoff/dcal_1100.toml -j "$threads" --early build/dcal_1100/synth/dcal.v \
    --out "$out/grade_early"
step lp-src make dcal_lp-src
step lp-function signoff run signoff/dcal_lp.toml -j "$threads" --only lock,design,bench --out "$out/lp_function"
step lp-reset make dcal_lp-reset
step lp-proof make NUM_CORES="$threads" dcal_lp-rtl-proof
step lp-early signoff run signoff/dcal_lp.toml -j "$threads" --early build/dcal_lp/synth/dcal.v --out "$out/lp_early"
step d21-src make dcal_2to1-src
step d21-function signoff run signoff/dcal_2to1.toml -j "$threads" --only lock,design,bench --out "$out/d21_function"
step d21-reset make dcal_2to1-reset
step d21-dr24 make dcal_2to1-dr24
step d21-proof make NUM_CORES="$threads" dcal_2to1-rtl-proof
step d21-place make NUM_CORES="$threads" dcal_2to1-place
step d21-early signoff run signoff/dcal_2to1.toml -j "$threads" --early build/dcal_2to1/place/dcal.def --out "$out/d21_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
