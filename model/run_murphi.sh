#!/usr/bin/env bash
# Murphi model run
set -euo pipefail

model=$1
build=$2
shift 2
expect=""
if [[ ${1:-} == --expect ]]; then
    expect=$2
    shift 2
fi

name=$(basename "$model" .m)
for setting in "$@"; do
    name+="_${setting%%=*}"
done
mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# Override constants
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$source" || { echo "$name: no constant $constant"; exit 1; }
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# Generate and compile the verifier
echo "$name: generating verifier"
rumur --threads 2 --deadlock-detection stuck --colour off --output "$build/$name.c" "$source"
echo "$name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it
echo "$name: checking"
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
grep -E "states, .* rules fired" "$build/$name.log" | sed "s/^[[:space:]]*/$name: /" || true

if [[ -z $expect ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: PASS"
        exit 0
    fi
    grep -E "failed|error" "$build/$name.log" | head -3 | sed "s/^[[:space:]]*/$name: /"
    echo "$name: FAIL, see $build/$name.log"
    exit 1
fi

# An expected counterexample passes only when the verifier stopped on that message
if [[ $status -ne 0 ]] && grep -q -- "$expect" "$build/$name.log"; then
    steps=$(grep -c '^Rule ' "$build/$name.log" || true)
    echo "$name: PASS, counterexample of $steps rules ends in '$expect'"
    exit 0
fi
echo "$name: FAIL, expected an error containing '$expect', see $build/$name.log"
exit 1
