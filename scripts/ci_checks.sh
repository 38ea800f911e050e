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

# SPECIFICATION MODEL
step model-tests /usr/bin/python3 -m pytest -q -p no:cacheprovider model

# FUNCTION
step signoff-function signoff run signoff/hif.toml --only lock,design,bench,coverage,mutants

# RELEASE 1.1: the function-mask patches apply, and the patched model and testbench pass
step eco-sources make eco-sources
step model-tests-fmask /usr/bin/python3 -m pytest -q -p no:cacheprovider build/eco/src/model
step signoff-function-fmask signoff run signoff/hif_fmask.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/hif_fmask_function

# RELEASE 1.2: the alarm-enable patches apply after release 1.1's, and the patched model and
# testbench pass
step alarm-sources make alarm-sources
step model-tests-alarm /usr/bin/python3 -m pytest -q -p no:cacheprovider build/alarm/src/model
step signoff-function-alarm signoff run signoff/hif_alarm_enable.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/hif_alarm_function

step bench-simulator make bench-sim
# The released benches at the two grades' periods; make signoff runs the whole set of periods
step bench-periods make bench-all-periods BENCH_PERIODS="0.833 1.0" THREADS="${THREADS}"

# FLOW THROUGH GLOBAL PLACEMENT
step synthesis make synth THREADS="${THREADS}"
step placement make place place-netlist THREADS="${THREADS}"
step placed-design make place-check
step equivalence make equivalence NETLIST=build/flow/main/results/asap7/hif/base/3_place.v
step signoff-early make early

# The ECO levels are not placed in CI: their constraints are held on the synthesized netlists
step synthesis-fmask make eco-synth THREADS="${THREADS}"
step signoff-early-fmask signoff run signoff/hif_fmask.toml --early build/eco/synth/hif_synth.v
step signoff-early-spares signoff run signoff/hif_spares.toml --early build/eco/synth/hif_synth.v
step synthesis-alarm make alarm-synth THREADS="${THREADS}"
step signoff-early-alarm signoff run signoff/hif_alarm_enable.toml --early build/alarm/synth/hif_synth.v

# RELEASE 1.3: the threshold recovery changes no source, so its level is held to its lock and to
# the constraints on release 1.2's synthesis
step signoff-lock-power signoff run signoff/hif_power.toml --only lock --out build/signoff/hif_power_lock
step signoff-early-power signoff run signoff/hif_power.toml --early build/alarm/synth/hif_synth.v
# RELEASE 2.0: the 1.2 GHz grade's sources are release 1.2's with no patch of its own, its
# constraints hold on its synthesis at 833 ps, and its level is held to its lock
step fast-sources make fast-sources
step fast-rtl-is-release-1.2 diff -r build/alarm/src/rtl build/fast/src/rtl
step synthesis-fast make fast-synth THREADS="${THREADS}"
step signoff-lock-fast signoff run signoff/hif_fast.toml --only lock --out build/signoff/hif_fast_lock
step signoff-early-fast signoff run signoff/hif_fast.toml --early build/fast/synth/hif_synth.v
# RELEASE 3.0: the derivative's patch applies, its constraints hold on its placed design, and that
# design keeps the floorplan and scan targets in the derivative's own outline
step hif8-sources make hif8-sources
step synthesis-hif8 make hif8-synth THREADS="${THREADS}"
step placement-hif8 make hif8-place THREADS="${THREADS}"
step signoff-lock-hif8 signoff run signoff/hif8.toml --only lock --out build/signoff/hif8_lock
step signoff-early-hif8 signoff run signoff/hif8.toml --early build/flow/hif8/results/asap7/hif/base/3_place.def
step floorplan-targets-hif8 make check-floorplan RUN=hif8 NETLIST="${PWD}/build/hif8/synth/hif_synth.v" \
    OUTLINE_MK="${PWD}/flow/hif8_outline.mk"
step floorplan-targets make check-floorplan
step vt-mix make check-vt NETLIST=build/flow/main/results/asap7/hif/base/3_place.v
step scan-shift make scan-shift
step reset-xcheck make reset-xcheck

for name in "${failures[@]}"; do
    echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
