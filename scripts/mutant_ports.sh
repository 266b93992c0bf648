#!/bin/sh
# Compare the top's ports with and without one mutant of a sign-off mutants run
# Usage: scripts/mutant_ports.sh MUTANTS_FOLDER NUMBER WORK_FOLDER
# MUTANTS_FOLDER is the mutants/ folder of a sign-off run, NUMBER a mutant of its mutants.csv.
# Every run of the bench is repeated with the mutant and without it, with the outputs of the top
# and of u_tile0 printed at every clk edge. The first differing edge of the top's ports is
# reported, and for u_tile0 the edges at which its outputs differ, split into those where only
# the issue fields differ while issue_valid is low in both runs and all others.
set -u
mutants=$(cd "$1" && pwd) || exit 2
number=$2
work=$3
here=$(pwd)

# Build the sign-off command's mutant bench with the port trace bound in
mkdir -p "$work" && work=$(cd "$work" && pwd)
command=$(sed -n 1p "$mutants/bench0/build.log.cmd") || exit 2
test -n "$command" || { echo "mutant_ports: no build command in $mutants/bench0"; exit 2; }
if [ ! -x "$work/obj/bench" ]; then
  echo "mutant_ports: building the bench in $work"
  command=$(echo "$command" | sed "s#--Mdir [^ ]*#--Mdir $work/obj#; s#--output-groups 2#--output-groups 4#") 
  sh -c "$command $here/scripts/port_trace.sv $here/scripts/tile_trace.sv" > "$work/build.log" 2>&1 || { echo "mutant_ports: build failed ($work/build.log)"; exit 2; }
  make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/compile.log" 2>&1 ||
    { echo "mutant_ports: compile failed ($work/compile.log)"; exit 2; }
fi

# Run each of the bench's runs with and without the mutant, as the mutants check repeats them
status=0
for cmd in "$mutants"/bench0/test=*.again.log.cmd; do
  run=$(basename "$cmd" .again.log.cmd)
  args=$(sed -n 1p "$cmd" | sed 's#^[^+]*##; s#+signoff_mutant=[0-9]*##')
  for variant in none mutant; do
    extra=+signoff_mutant=999
    [ $variant = mutant ] && extra=+signoff_mutant=$number
    (cd "$here" && "$work/obj/bench" $args $extra) > "$work/$run.$variant.log" 2>&1
    grep '^PORTS ' "$work/$run.$variant.log" > "$work/$run.$variant.ports"
    grep '^TILE ' "$work/$run.$variant.log" > "$work/$run.$variant.tile"
  done
  lines=$(wc -l < "$work/$run.none.ports")
  if [ "$lines" -eq 0 ]; then
    echo "mutant_ports: $run printed no ports"; status=2; continue
  fi
  first=$(cmp "$work/$run.none.ports" "$work/$run.mutant.ports" 2>&1 | head -1)
  if [ -z "$first" ]; then
    echo "mutant_ports: $run: $lines edges, ports equal with mutant $number"
  else
    echo "mutant_ports: $run: ports differ with mutant $number: $first"; status=1
  fi

  # Split the tile's differences by kind
  python3 - "$work/$run.none.tile" "$work/$run.mutant.tile" "$run" <<'PYTHON' || status=1
import sys
none = open(sys.argv[1]).read().splitlines()
mutant = open(sys.argv[2]).read().splitlines()
if not none and not mutant:
    print(f"mutant_ports: {sys.argv[3]}: u_tile0 is no module of its own in this build, its outputs not compared")
    sys.exit(0)
if len(none) != len(mutant):
    print(f"mutant_ports: {sys.argv[3]}: u_tile0 traces of {len(none)} and {len(mutant)} edges, the runs differ")
    sys.exit(1)
idle_only = other = 0
for a, b in zip(none, mutant):
    if a == b:
        continue
    ports_a, issue_a = a.split(" | ")
    ports_b, issue_b = b.split(" | ")
    if ports_a == ports_b and issue_a[0] == "0" and issue_b[0] == "0":
        idle_only += 1
    else:
        other += 1
print(f"mutant_ports: {sys.argv[3]}: u_tile0 outputs differ at {idle_only} edges in the issue fields "
      f"with issue_valid low and at {other} other edges, of {len(none)}")
sys.exit(1 if other else 0)
PYTHON
done
exit $status
