#!/usr/bin/env bash
# Power-up from drawn start states: the bench's reset run from many random start states, in each of
# its three power-up forms (joint reset, rst_n alone first, axil_aresetn alone first).
#
#   scripts/reset_starts.sh SOURCE OUT SEEDS JOBS [PATCH]
#
# SOURCE holds rtl/ and tests/. The bench is built as the sign-off command builds it (Verilator,
# --x-initial unique, the kit's model of the clock-gate cell), and each run gets
# +verilator+rand+reset+2 +verilator+seed+S, so that every register of the design and the bench
# starts from its own drawn value. Seeds run from 1 to SEEDS, and each run's bench seed is its start
# seed. JOBS runs go side by side.
#
# Without PATCH every run must end with BENCH PASS, and the script exits 1 on any other end.
# With PATCH the patch is applied to a copy of SOURCE first, and at least one run must end with
# BENCH FAIL: the script then exits 0 and prints how many of the runs caught it.
# Anything that stops the sweep itself (a missing tool or file, a failed build, a patch that does not
# apply, a run that prints neither verdict) exits 2.
set -u

source_dir=${1:?source folder}
out=${2:?output folder}
seeds=${3:?number of start states}
jobs=${4:?runs side by side}
patch=${5:-}

fail() { echo "reset-starts: $*"; exit 2; }

command -v verilator > /dev/null || fail "cannot run, no verilator on PATH"
test -n "${FLOW_HOME:-}" || fail "cannot run, FLOW_HOME is not set"
gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -r "$gate_model" || fail "cannot run, no cell model $gate_model"
test -d "$source_dir/rtl" -a -d "$source_dir/tests" || fail "cannot run, no rtl/ and tests/ in $source_dir"
case "$seeds" in ''|*[!0-9]*|0) fail "the number of start states must be a positive number, not '$seeds'";; esac

rm -rf "$out" && mkdir -p "$out/src" "$out/runs" || fail "cannot make $out"
cp -r "$source_dir/rtl" "$source_dir/tests" "$out/src/" || fail "cannot copy the sources"
if [ -n "$patch" ]; then
  test -r "$patch" || fail "no patch $patch"
  (cd "$out/src" && patch -s -p1 < "$(realpath "$patch")") || fail "$patch does not apply"
fi

# Build
(
  cd "$out/src" &&
  verilator --binary --timing -j "$jobs" --top-module hdu_tb --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "$gate_model" \
    rtl/hdu_pkg.sv $(ls rtl/*.sv | grep -v '/hdu_pkg\.sv$') tests/hdu_*.sv --Mdir obj -o hdu_tb
) > "$out/build.log" 2>&1 || { tail -5 "$out/build.log"; fail "the bench did not build ($out/build.log)"; }
test -x "$out/src/obj/hdu_tb" || fail "the build left no bench"

# Runs: form name and its plusargs
# (xargs joins a line that ends in a blank to the next, so an empty list of plusargs is written "-")
forms=("joint:-" "rst_n_first:+first=rst_n" "axil_aresetn_first:+first=axil_aresetn")
for ((seed = 1; seed <= seeds; seed++)); do
  for form in "${forms[@]}"; do
    echo "${form%%:*} $seed ${form#*:}"
  done
done > "$out/runs.txt"

run_one() {
  local name=$1 seed=$2 args=$3
  test "$args" != - || args=
  "$out/src/obj/hdu_tb" +test=resets +seed="$seed" $args +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns=1.1198 < /dev/null > "$out/runs/${name}_$seed.log" 2>&1
  return 0
}
export -f run_one
export out
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$out/runs.txt"

# Verdicts. Under Verilator the first $error of the bench or an assertion of the design stops the
# run, which then prints "Assertion failed" in place of the bench's BENCH FAIL.
pass=0; failed=0; total=0; first_fail=
while read -r name seed args; do
  log=$out/runs/${name}_$seed.log
  total=$((total + 1))
  if grep -q -E '^BENCH FAIL|%Error: [^ ]*: Assertion failed' "$log" 2>/dev/null; then
    failed=$((failed + 1))
    eval "failed_$name=\$((\${failed_$name:-0} + 1))"
    test -n "$first_fail" || first_fail="$name seed $seed: $(grep -m 1 -E 'Assertion failed|^BENCH FAIL' "$log" | cut -c1-240)"
  elif grep -q '^BENCH PASS$' "$log" 2>/dev/null; then
    pass=$((pass + 1))
  else
    fail "$name seed $seed ended with neither BENCH PASS nor BENCH FAIL ($log)"
  fi
done < "$out/runs.txt"

if [ -z "$patch" ]; then
  if [ "$failed" -ne 0 ]; then
    echo "FAIL reset-starts: $failed of $total power-ups from drawn start states failed; first: $first_fail"
    exit 1
  fi
  echo "PASS reset-starts: $pass of $total power-ups from drawn start states passed ($seeds seeds, three forms)"
else
  if [ "$failed" -eq 0 ]; then
    echo "FAIL reset-starts: no run failed on $(basename "$patch")"
    exit 1
  fi
  echo "PASS reset-starts: $failed of $total runs fail on $(basename "$patch"), as they must" \
    "(joint ${failed_joint:-0}, rst_n first ${failed_rst_n_first:-0}, axil_aresetn first ${failed_axil_aresetn_first:-0} of $seeds each);" \
    "first: $first_fail"
fi
