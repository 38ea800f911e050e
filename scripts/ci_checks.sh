#!/usr/bin/env bash
# Runs every landing check in turn and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# SOURCES
# Every product's patches apply: release 1.2's on rtl/, tb/ and model/, then the mends, and at
# eight classes the derivative's patch before them. The 1.2 GHz grade takes the four-class RTL.
step hif4-sources make hif4-sources
step fast-sources make fast-sources
step fast-rtl-is-hif4 diff -r build/hif4/src build/fast/src
step hif8-sources make hif8-sources

# SPECIFICATION MODEL
step model-tests /usr/bin/python3 -m pytest -q -p no:cacheprovider build/hif4/src/model

# FUNCTION
step signoff-function-power signoff run signoff/hif_power.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/hif_power_function
step signoff-function-hif8 signoff run signoff/hif8.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/hif8_function
step signoff-lock-fast signoff run signoff/hif_fast.toml --only lock --out build/signoff/hif_fast_lock
step bench-simulator make bench-sim BENCH_DESIGN=eco/hif4_design.json
# The products' benches at the two grades' periods; make signoff runs the whole set of periods
for design in eco/hif4_design.json eco/hif8_design.json; do
    step "bench-periods-$(basename "${design}" _design.json)" make bench-periods BENCH_DESIGN="${design}" \
        BENCH_PERIODS="0.833 1.0" THREADS="${THREADS}"
done

# RELEASE 1.5: FLOW THROUGH GLOBAL PLACEMENT
hif4_placed=build/flow/hif4/results/asap7/hif/base/3_place
hif4_run=(RUN=hif4 NETLIST="${PWD}/build/hif4/synth/hif_synth.v" FLOW_CONFIG="${PWD}/flow/fast_config.mk")
step synthesis-power make hif4-synth THREADS="${THREADS}"
step placement-power make hif4-place THREADS="${THREADS}"
step placed-netlist-power make place-netlist "${hif4_run[@]}"
step placed-design-power make place-check "${hif4_run[@]}"
step equivalence-power make hif4-equivalence HIF4_FINAL_NETLIST="${hif4_placed}.v" HIF4_EQCHECK_DIR=build/hif4/eqcheck_place
step signoff-early-power signoff run signoff/hif_power.toml --early "${hif4_placed}.def"
step floorplan-targets-power make check-floorplan "${hif4_run[@]}"
step vt-mix make check-vt NETLIST="${hif4_placed}.v"
step scan-shift make scan-shift NETLIST="${hif4_placed}.v" SIM_DIR=build/hif4/sim_ci
step reset-xcheck make reset-xcheck NETLIST="${hif4_placed}.v" SIM_DIR=build/hif4/sim_ci

# RELEASE 2.2: the grade's constraints hold on its synthesis at 833 ps
step synthesis-fast make fast-synth THREADS="${THREADS}"
step signoff-early-fast signoff run signoff/hif_fast.toml --early build/fast/synth/hif_synth.v

# RELEASE 3.2: the derivative's constraints hold on its placed design, and that design keeps the
# floorplan and scan targets in the derivative's own outline
step synthesis-hif8 make hif8-synth THREADS="${THREADS}"
step placement-hif8 make hif8-place THREADS="${THREADS}"
step signoff-early-hif8 signoff run signoff/hif8.toml --early build/flow/hif8/results/asap7/hif/base/3_place.def
step floorplan-targets-hif8 make check-floorplan RUN=hif8 NETLIST="${PWD}/build/hif8/synth/hif_synth.v" \
    OUTLINE_MK="${PWD}/flow/hif8_outline.mk"

for name in "${failures[@]}"; do
    echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
