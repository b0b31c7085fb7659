#!/usr/bin/env bash
# Hand-off views of one revision
# usage: handoff_revision.sh REVISION RESULTS_DIR VIEW_DIR WORK_DIR
set -uo pipefail

revision=$1
results=$2
views=$3
work=$4
out=$work/views
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
openroad="openroad -no_init -exit -no_splash -threads ${HANDOFF_THREADS:-1}"
rules=${HANDOFF_RULES:-$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules}

fail() {
  echo "HANDOFF FAIL $revision: $*"
  exit 1
}

session() {
  $openroad "$2" > "$1" 2>&1
}

command -v openroad > /dev/null || fail "openroad not found"
for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$rules"; do
  [ -s "$file" ] || fail "no $file"
done
# The views are made in the work folder and moved into place once their check passes, so that a
# failed run leaves no views behind.
rm -rf "$views" "$work"
mkdir -p "$out"

cp "$results/6_final.gds" "$out/oviedo_tsb.gds" && cmp -s "$results/6_final.gds" "$out/oviedo_tsb.gds" \
  || fail "no copy of $results/6_final.gds"
cp "$results/6_final.v" "$out/oviedo_tsb.v" && cmp -s "$results/6_final.v" "$out/oviedo_tsb.v" \
  || fail "no copy of $results/6_final.v"

# abstract, pin order and one extraction
HANDOFF_ODB=$results/6_final.odb HANDOFF_RULES=$rules HANDOFF_DIR=$out HANDOFF_SPEF=$work/extracted.spef \
  session "$work/layout.log" scripts/handoff_layout.tcl \
  || fail "layout views (see $work/layout.log)"
grep -q '^\*C_UNIT 1 PF$' "$work/extracted.spef" || fail "no *C_UNIT 1 PF line in $work/extracted.spef"

# Sign-off times one extraction of the kit's nominal rules with the capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one, so each corner's SPEF is that extraction with its own unit.
for corner in $corners; do
  case $corner in
    slow_*) scale=1.12 ;;
    typ_*) scale=1 ;;
    fast_*) scale=0.88 ;;
  esac
  sed -e "1a // corner $corner: extracted capacitance times $scale" \
    -e "1,40s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$work/extracted.spef" > "$out/oviedo_tsb_$corner.spef" \
    || fail "no SPEF at $corner"
done
rm -f "$work/extracted.spef"

# each mode's constraints, resolved on the typical corner's tree
export HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$out/oviedo_tsb_typ_1p20V_25C.spef HANDOFF_CORNER=typ_1p20V_25C
pids=()
for mode in func shift; do
  HANDOFF_MODE=$mode HANDOFF_SDC=$out/oviedo_tsb.$mode.sdc session "$work/$mode.log" scripts/handoff_constraints.tcl &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || fail "constraints (see $work/func.log and $work/shift.log)"

# The timing models are written from the functional constraints without the assumed input driver.
grep -q '^set_driving_cell' "$out/oviedo_tsb.func.sdc" || fail "no set_driving_cell in the func constraints to take out"
grep -v '^set_driving_cell' "$out/oviedo_tsb.func.sdc" > "$work/model.sdc"

# one session a corner, since with several corners loaded the fast model gets the slow clock-to-output
pids=()
for corner in $corners; do
  HANDOFF_CORNER=$corner HANDOFF_SPEF=$out/oviedo_tsb_$corner.spef HANDOFF_SDC=$work/model.sdc \
    HANDOFF_LIB=$out/oviedo_tsb_$corner.lib session "$work/liberty_$corner.log" scripts/handoff_liberty.tcl &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || fail "timing models (see $work/liberty_*.log)"

if grep -H -E '^(FAIL|Error|\[ERROR)' "$work"/*.log; then
  fail "errors in the session logs"
fi

tclsh scripts/handoff_check.tcl "$out" | tee "$work/check.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the views in $out failed their check"
mkdir -p "$(dirname "$views")"
mv "$out" "$views" || fail "views not moved to $views"
echo "HANDOFF PASS $revision: views in $views"
