#!/usr/bin/env bash
# ============================================================================
# run_bench.sh: builds the testbench in Verilator and runs every test
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
threads=${BENCH_THREADS:-4}
period_ns=${BENCH_PERIOD_NS:-0.909}

runs=(
  "+test=workload +seed=1"
  "+test=latency"
  "+test=batch_ends +seed=2"
  "+test=backpressure +seed=3"
  "+test=errors +seed=4"
  "+test=core_reset +seed=5"
  "+test=credit_reset +seed=15"
  "+test=reg_reset +seed=6"
  "+test=bridge_reset +seed=7"
  "+test=table_stall +seed=8"
  "+test=one_partition +seed=9"
  "+test=page_counters +seed=10"
  "+test=page_counters_long +seed=11"
  "+test=counter_wrap +seed=12"
  "+test=reg_reset_sweep +seed=13"
  "+test=one_slice +seed=14"
  "+test=model_case"
)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cd "$root"
if [[ -n ${BENCH_DESIGN:-} ]]; then
  read -r -a design <<< "$BENCH_DESIGN"
else
  design=(rtl/rlp_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/rlp_pkg.sv ]] || design+=("$file")
  done
fi
bench=(tb/macros/*.sv tb/cells/*.sv tb/rlp_tb_pkg.sv tb/rlp_tb.sv)

# The wait checkers bind into the slice's arbiters. The sign-off bench must
# stay at the ports, so only these runs carry them, and BENCH_WAIT_CHECKS=0
# leaves them out as the sign-off bench does.
if [[ ${BENCH_WAIT_CHECKS:-1} != 0 ]]; then
  bench+=(tb/rlp_wait_bounds.sv)
fi

# The CLEAR probe reads the bridge's core-side command, which gives the
# exact edge of each CLEAR. Without it, as in the sign-off bench, the bench
# accepts any edge of the access that explains both page counters. The row
# probe, which comes with it, gives the edges of the row error events, so
# that the bench knows whether each came before, at or after a CLEAR.
if [[ ${BENCH_CLEAR_PROBE:-1} != 0 ]]; then
  bench+=(tb/rlp_clear_probe.sv tb/rlp_row_probe.sv)
fi

# The counter access sets the counters' state in the counter wrap run, which
# the sign-off bench does not run. BENCH_STATE_ACCESS=0 leaves both out.
if [[ ${BENCH_STATE_ACCESS:-1} != 0 ]]; then
  bench+=(tb/rlp_counter_access.sv)
else
  for index in "${!runs[@]}"; do
    [[ ${runs[$index]} != "+test=counter_wrap "* ]] || unset 'runs[index]'
  done
  echo "run_bench: BENCH_STATE_ACCESS=0 leaves the counter wrap run out"
fi

for file in "${design[@]}" "${bench[@]}"; do
  if [[ ! -f $file ]]; then
    echo "run_bench: missing source $file" >&2
    exit 1
  fi
done

# The model case, which the sign-off bench reads too, must hold the records
# that the reference model writes.
python3 model/make_cases.py --check

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build/logs"
printf '%s\n' "${design[@]}" "${bench[@]}" > "$build/rlp_tb.f"

start=$(date +%s.%N)
if ! verilator --binary --timing --top-module rlp_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique \
      --build-jobs "$threads" -CFLAGS -O1 \
      --Mdir "$build/obj" -o rlp_tb \
      "${design[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/logs/build.log" >&2 || tail -20 "$build/logs/build.log" >&2
  echo "run_bench: the bench does not build; see $build/logs/build.log" >&2
  exit 1
fi
printf 'build: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
passed=0
total=0
for arguments in "${runs[@]}"; do
  name=$(echo "$arguments" | sed 's/+//g; s/ /,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$build/obj/rlp_tb" +verilator+seed+1 $arguments "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Verilator's own report follows the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' - || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 '^ERROR\|BENCH FAIL\|%Error' "$log" || echo "$last")
    printf 'FAIL  %-32s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done

printf 'runs: %.1f s in all\n' "$total"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
