#!/usr/bin/env bash
# ==========================================================================
# run.sh : build the testbenches and run every case
# ==========================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

build=${TB_BUILD:-/var/cache/oban-cu/build/tb}
rtl_list=${RTL_LIST:-rtl/files.f}
runs=(workload latency store_order lane_mask reset backpressure loads crossbar
      reductions config conflicts mixed
      transfer_latency backlog backlog_xlane load_order load_war store_held reset_load
      write_queue xlane_waits crossbar_held queue_order
      store_stress store_skew store_reset store_release store_conflict
      store_forward store_pass3 store_compare_pace store_compare_terms
      simd_stall_operand simd_random simd_random_default)
period_ns=1.25
jobs=${TB_JOBS:-4}

# Runs of the partition testbench, each with the NUM_COLLECTORS it is built for
declare -A partition=(
  [simd_stall_operand]=3
  [simd_random]=3
  [simd_random_default]=2
  [bad_simd_store]=3
)

# Runs that must fail, each with the log line that shows why
declare -A failing=(
  [bad_store]='^MISMATCH '
  [bad_arch]='^ARCH MISMATCH '
  [bad_latency]='^latency bound missed'
  [bad_gap]='^STORE GAP '
  [bad_stale]='^STORE STALE '
  [bad_drain]='^STORE DRAIN '
  [bad_order]='^ARCH MISMATCH '
  [bad_simd_store]='^MISMATCH '
)

# Runs of a sender that breaks an interface rule on purpose. Their result is
# printed and never sets the exit status.
shows=(reset_stale)

# Named runs on the command line narrow the lists.
if [ $# -gt 0 ]; then
  wanted=" $* "
  keep=()
  for run in "${runs[@]}"; do
    [[ $wanted == *" $run "* ]] && keep+=("$run")
  done
  runs=("${keep[@]}")
  for run in "${!failing[@]}"; do
    [[ $wanted == *" $run "* ]] || unset "failing[$run]"
  done
  keep=()
  for run in "${shows[@]}"; do
    [[ $wanted == *" $run "* ]] && keep+=("$run")
  done
  shows=("${keep[@]}")
  for run in "$@"; do
    [[ " ${runs[*]} ${!failing[*]} ${shows[*]} " == *" $run "* ]] || {
      echo "run.sh: unknown run $run" >&2
      exit 1
    }
  done
fi

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

# --------------------------------------------------------------------------
# File list
# --------------------------------------------------------------------------
[ -f "$rtl_list" ] || fail "missing RTL file list $rtl_list"

# Paths in the list are taken from the repository root, else from the list's folder.
list_dir=$(dirname "$rtl_list")
locate() {
  if [ -e "$1" ]; then
    echo "$1"
  elif [ -e "$list_dir/$1" ]; then
    echo "$list_dir/$1"
  fi
}

sources=()
options=()
while read -r line; do
  line=${line%%//*}
  line=${line%%#*}
  for word in $line; do
    case $word in
      +incdir+*)
        dir=$(locate "${word#+incdir+}")
        [ -n "$dir" ] && [ -d "$dir" ] || fail "missing include folder ${word#+incdir+} (from $rtl_list)"
        options+=("+incdir+$dir")
        ;;
      +define+*|-D*)
        options+=("$word")
        ;;
      -*|+*)
        fail "unsupported option $word in $rtl_list"
        ;;
      *)
        file=$(locate "$word")
        [ -n "$file" ] && [ -f "$file" ] || fail "missing source $word (from $rtl_list)"
        sources+=("$file")
        ;;
    esac
  done
done < "$rtl_list"
[ ${#sources[@]} -gt 0 ] || fail "$rtl_list lists no source"

# Macro models are added unless the RTL list already names them.
for model in macros/*.v; do
  [ -f "$model" ] || fail "missing macro models under macros/"
  listed=0
  for src in "${sources[@]}"; do
    if [ "$(realpath "$src")" = "$(realpath "$model")" ]; then
      listed=1
    fi
  done
  [ $listed -eq 1 ] || sources+=("$model")
done

# The clock gate cell comes from the installed platform and is never copied.
: "${FLOW_HOME:?FLOW_HOME is not set}"
icg=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$icg" ]; then
  icg=$(grep -rl "module ICGx1_ASAP7_75t_R" "$FLOW_HOME/platforms/asap7" 2>/dev/null | head -n 1 || true)
fi
[ -n "$icg" ] && [ -f "$icg" ] || fail "no model of ICGx1_ASAP7_75t_R under $FLOW_HOME/platforms/asap7"
sources+=("$icg")

bench=tb/oban_cu_tb.sv
simd_bench=tb/oban_simd_tb.sv
[ -f "$bench" ] || fail "missing $bench"
[ -f "$simd_bench" ] || fail "missing $simd_bench"

for run in "${runs[@]}" "${!failing[@]}"; do
  for part in in exp meta; do
    [ -f "tests/cases/$run/$part.hex" ] || fail "missing tests/cases/$run/$part.hex"
  done
done

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
# The top's testbench, and the partition's for each NUM_COLLECTORS in use,
# are built only when a chosen run needs them.
top_needed=0
collectors=()
for run in "${runs[@]}" "${!failing[@]}" "${shows[@]}"; do
  if [ -n "${partition[$run]+set}" ]; then
    [[ " ${collectors[*]} " == *" ${partition[$run]} "* ]] || collectors+=("${partition[$run]}")
  else
    top_needed=1
  fi
done

mkdir -p "$build"
if [ $top_needed -eq 1 ]; then
  echo "building the testbench in $build"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module oban_cu_tb -Mdir "$build/obj" -o oban_cu_tb \
        +incdir+rtl "${options[@]}" "${sources[@]}" "$bench" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    fail "build failed, see $build/build.log"
  fi
fi
for count in "${collectors[@]}"; do
  obj=$build/simd$count
  echo "building the partition testbench for NUM_COLLECTORS $count in $obj"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module oban_simd_tb -GNUM_COLLECTORS="$count" -Mdir "$obj" -o oban_simd_tb \
        +incdir+rtl "${options[@]}" "${sources[@]}" "$simd_bench" > "$obj.log" 2>&1; then
    tail -n 30 "$obj.log"
    fail "partition build failed, see $obj.log"
  fi
done

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
status=0
total_start=$(date +%s.%N)
printf '%-20s %8s %8s  %s\n' run cycles seconds result
for run in "${runs[@]}" "${!failing[@]}" "${shows[@]}"; do
  log=$build/$run.log
  if [[ " ${shows[*]} " == *" $run "* ]] && [ ! -f "tests/cases/$run/in.hex" ]; then
    printf '%-20s %8s %8s  %s\n' "$run" - - "not written, the model rejects its stimulus"
    continue
  fi
  start=$(date +%s.%N)
  set +e
  if [ -n "${partition[$run]+set}" ]; then
    "$build/simd${partition[$run]}/oban_simd_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  else
    "$build/obj/oban_cu_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  fi
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log" | head -n 1)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  passed=0
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=1
  fi
  if [ -n "${failing[$run]+set}" ]; then
    if [ $passed -eq 0 ] && [ "$last" = "BENCH FAIL" ] && grep -q "${failing[$run]}" "$log"; then
      result="fails as it must"
    else
      result="DOES NOT FAIL AS IT MUST"
      status=1
    fi
  elif [[ " ${shows[*]} " == *" $run "* ]]; then
    if [ $passed -eq 0 ] && grep -q '^ARCH MISMATCH ' "$log"; then
      result="shows the fault (sender breaks a rule)"
    else
      result="no fault shown (sender breaks a rule)"
    fi
  elif [ $passed -eq 1 ]; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-20s %8s %8.2f  %s\n' "$run" "${cycles:--}" "$seconds" "$result"
  { grep '^FIGURE \|^MISMATCH\|^ARCH MISMATCH\|^latency\|^STORE ' "$log" | grep -v '^FIGURE cycles' \
      | head -n 5 | sed 's/^/    /'; } || true
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
