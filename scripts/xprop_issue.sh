#!/usr/bin/env bash
# ==========================================================================
# xprop_issue.sh  Four-state issue check of every SIMD
# ==========================================================================

set -u

rtl_list=${XPROP_RTL_LIST:-rtl/files.f}
bench=${XPROP_ISSUE_BENCH:-tb/xprop_issue_tb.sv}
build=${XPROP_BUILD:-build/checks/xprop}/issue
low_edges=${XPROP_LOW_EDGES:-8}
time_limit=${XPROP_ISSUE_TIME_LIMIT:-120}
expected_cases=16

fail() {
  echo "CHECK_XPROP_ISSUE FAIL: $*"
  exit 1
}

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$rtl_list" ] || fail "RTL list $rtl_list is missing"
[ -f "$bench" ] || fail "testbench $bench is missing"

sources=()
while read -r line; do
  line=${line%%//*}
  line=${line%%#*}
  for word in $line; do
    case $word in
      -*|+*) fail "option $word in $rtl_list is not handled" ;;
    esac
    [ -f "$word" ] || fail "$word (from $rtl_list) is missing"
    sources+=("$word")
  done
done < "$rtl_list"
[ ${#sources[@]} -gt 0 ] || fail "$rtl_list lists no source"

models=(macros/fakeram_256x64.v macros/fakeregfile_128x64.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "macro model $model is missing"
done

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
icg=$(grep -l '^module ICGx1_ASAP7_75t_R\b' "$cells"/*.v 2> /dev/null | head -n 1)
[ -n "$icg" ] || fail "no model of ICGx1_ASAP7_75t_R in $cells"

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
mkdir -p "$build"
image=$build/xprop_issue.vvp
rm -f "$image"
start=$(date +%s)
if ! iverilog -g2012 -s xprop_issue_tb -o "$image" \
      "${sources[@]}" "${models[@]}" "$icg" "$bench" > "$build/build.log" 2>&1; then
  grep -m 3 -i 'error' "$build/build.log"
  fail "iverilog could not build the testbench (see $build/build.log)"
fi

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------
timeout "$time_limit" vvp -n "$image" "+low_edges=$low_edges" > "$build/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation ran over ${time_limit} s (see $build/run.log)"
[ $status -eq 0 ] || fail "vvp exited with $status (see $build/run.log)"

grep '^XPROP ERROR' "$build/run.log"
figures=$(grep '^XPROP ISSUE FIGURES' "$build/run.log" | tail -n 1)
[ -n "$figures" ] || fail "no figures line in $build/run.log"

pattern='cases ([0-9]+) stores ([0-9]+) missed ([0-9]+) errors ([0-9]+)$'
[[ $figures =~ $pattern ]] || fail "cannot parse: $figures"
cases=${BASH_REMATCH[1]}
stores=${BASH_REMATCH[2]}
missed=${BASH_REMATCH[3]}
errors=${BASH_REMATCH[4]}

summary="$stores of $cases stores left east, one from each SIMD at each pointer position,"
summary="$summary $missed missed, $errors errors, $seconds s"
if [ "$errors" -ne 0 ] || [ "$cases" -ne $expected_cases ] || [ "$stores" -ne $expected_cases ]; then
  fail "$summary"
fi
echo "CHECK_XPROP_ISSUE PASS: $summary"
