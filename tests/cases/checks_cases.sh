#!/usr/bin/env bash
# ==========================================================================
# checks_cases.sh  Bad inputs for the reset, scan, Vt, clock, flat and
#                   spacing checks
# ==========================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases
out=${CASES_BUILD:-build/checks/cases}
scan_db=${CASE_SCAN_DB:-build/oban_simd/scan.odb}
vt_simd_db=${CASE_VT_SIMD_DB:-build/oban_simd/final.odb}
vt_cu_db=${CASE_VT_CU_DB:-build/oban_cu/final.odb}
cts_db=${CASE_CTS_DB:-build/oban_simd/cts.odb}
place_db=${CASE_PLACE_DB:-build/oban_simd/place.odb}
only=${CASES_ONLY:-xprop scan vt clock flat_timing spacing}
rejected=0
accepted=0
mkdir -p "$out"

header() {
  sed -n -E "s@^(#|//) $1: *@@p" "$2" | head -n 1
}

# A case counts as rejected only when the check exits non-zero, ends on
# its FAIL line and names the fault that the case plants.
verdict() {
  local name=$1 status=$2 log=$3 tag=$4 fault=$5
  local last
  last=$(grep -E "^$tag (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$status" -ne 0 ] && [[ $last == "$tag FAIL"* ]] && grep -q -F -- "$fault" "$log"; then
    echo "  rejected  $name: $(echo "$last" | cut -c1-200)"
    rejected=$((rejected + 1))
  else
    echo "  ACCEPTED  $name: exit $status, ${last:-no result line}, fault '$fault' not reported"
    accepted=$((accepted + 1))
  fi
}

mutate() {
  local file=$1 base=$2 result=$3
  rm -f "$result"
  if [ ! -f "$base" ]; then
    echo "base database $base is missing" > "$result.log"
    return 1
  fi
  CASE_IN=$base CASE_OUT=$result openroad -no_init -exit "$file" > "$result.log" 2>&1
  [ -f "$result" ]
}

# --------------------------------------------------------------------------
# Reset X propagation
# --------------------------------------------------------------------------
if [[ " $only " == *" xprop "* ]]; then
  echo "xprop_reset cases"
  for file in "$cases"/xprop/*.sv; do
    name=$(basename "$file" .sv)
    replaces=$(header replaces "$file")
    list=$out/xprop_$name.f
    sed "s#^$replaces\$#$file#" rtl/files.f > "$list"
    log=$out/xprop_$name.log
    XPROP_RTL_LIST=$list XPROP_BUILD=$out/xprop_$name bash scripts/xprop_reset.sh > "$log" 2>&1
    verdict "$name" $? "$log" CHECK_XPROP "$(header fails "$file")"
  done
fi

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------
if [[ " $only " == *" scan "* ]]; then
  echo "scan_shift cases"
  for file in "$cases"/scan/*.tcl; do
    name=$(basename "$file" .tcl)
    db=$out/scan_$name.odb
    log=$out/scan_$name.log
    if mutate "$file" "$scan_db" "$db"; then
      SCAN_DB=$db SCAN_BUILD=$out/scan_$name bash scripts/scan_shift.sh > "$log" 2>&1
      status=$?
    else
      cp "$db.log" "$log"
      status=0
    fi
    verdict "$name" $status "$log" CHECK_SCAN "$(header fails "$file")"
  done
fi

# --------------------------------------------------------------------------
# Vt share
# --------------------------------------------------------------------------
if [[ " $only " == *" vt "* ]]; then
  echo "check_vt cases"
  for file in "$cases"/vt/*.tcl; do
    name=$(basename "$file" .tcl)
    db=$out/vt_$name.odb
    log=$out/vt_$name.log
    if mutate "$file" "$vt_simd_db" "$db"; then
      VT_SIMD_DB=$db VT_CU_DB=$vt_cu_db openroad -no_init -exit scripts/check_vt.tcl > "$log" 2>&1
      status=$?
    else
      cp "$db.log" "$log"
      status=0
    fi
    verdict "$name" $status "$log" CHECK_VT "$(header fails "$file")"
  done
fi

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
if [[ " $only " == *" clock "* ]]; then
  echo "check_clock cases"
  for file in "$cases"/clock/*.tcl; do
    name=$(basename "$file" .tcl)
    base=$cts_db
    [ "$(header base "$file")" = place ] && base=$place_db
    db=$out/clock_$name.odb
    log=$out/clock_$name.log
    if mutate "$file" "$base" "$db"; then
      CLOCK_DB=$db CLOCK_CORNER=ss CLOCK_TREE=propagated \
        openroad -no_init -exit scripts/check_clock.tcl > "$log" 2>&1
      status=$?
    else
      cp "$db.log" "$log"
      status=0
    fi
    verdict "$name" $status "$log" CHECK_CLOCK "$(header fails "$file")"
  done
fi

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
if [[ " $only " == *" flat_timing "* ]]; then
  echo "flat_timing cases"
  for file in "$cases"/flat_timing/*.env; do
    name=$(basename "$file" .env)
    log=$out/flat_$name.log
    (
      set -a
      source <(grep -v '^#' "$file")
      set +a
      FLAT_OUT=$out/flat_$name sta -no_init -threads 4 -exit scripts/flat_timing.tcl
    ) > "$log" 2>&1
    verdict "$name" $? "$log" FLAT_TIMING "$(header fails "$file")"
  done
fi

# --------------------------------------------------------------------------
# Metal spacing
# --------------------------------------------------------------------------
# make_cases.py writes a layout with gaps at short edges on M1, M2, M3, M4
# and M7, and the same shapes at legal spacing. The first and a missing
# layout must fail; the legal layout must pass.
if [[ " $only " == *" spacing "* ]]; then
  echo "spacing cases"
  spacing=$out/spacing
  mkdir -p "$spacing"
  if ! ${PYTHON_EXE:-python3} "$cases/spacing/make_cases.py" "$spacing" > "$spacing/make_cases.log" 2>&1; then
    echo "  ACCEPTED  spacing: the case layouts could not be written ($spacing/make_cases.log)"
    accepted=$((accepted + 1))
  else
    log=$out/spacing_line_ends.log
    SPACING_GDS=$spacing/line_ends.gds SPACING_OUT=$spacing/line_ends bash scripts/check_spacing.sh > "$log" 2>&1
    status=$?
    verdict line_ends $status "$log" CHECK_SPACING "CHECK_SPACING FAIL: 6 markers"
    for layer in "M1  under 18 nm: 1" "M2  under 18 nm: 1" "M3  under 18 nm: 2" \
                 "M4  under 24 nm: 1" "M7  under 32 nm: 1"; do
      grep -q -F -- "$layer" "$log" || { echo "  ACCEPTED  line_ends: '$layer' not reported"; accepted=$((accepted + 1)); }
    done
    log=$out/spacing_missing.log
    SPACING_GDS=$spacing/missing.gds SPACING_OUT=$spacing/missing bash scripts/check_spacing.sh > "$log" 2>&1
    verdict missing_layout $? "$log" CHECK_SPACING "does not exist"
    log=$out/spacing_legal.log
    SPACING_GDS=$spacing/legal.gds SPACING_OUT=$spacing/legal bash scripts/check_spacing.sh > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^CHECK_SPACING PASS' "$log"; then
      echo "  passed    legal: the same shapes at legal spacing"
    else
      echo "  FAILED    legal: exit $status on shapes at legal spacing ($log)"
      accepted=$((accepted + 1))
    fi
  fi
fi

echo "$rejected rejected, $accepted accepted"
[ "$accepted" -eq 0 ]
