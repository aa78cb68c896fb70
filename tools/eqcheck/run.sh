#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
#
# usage: run.sh TOP WORK_PARENT NETLIST STAGES 'SOURCES' 'LIBS' 'CLOCKS' 'REMOVED_PORTS' THREADS BUDGET_S
#
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real build folder with its inputs in in/.
set -euo pipefail

top=$1
level=$2
netlist=$3
stages=$4
sources=$5
libs=$6
clocks=$7
removed=$8
threads=$9
budget=${10}
here=$(cd "$(dirname "$0")" && pwd)

work=$(realpath "$level")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, without the removed ports
ref_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$threads")
for lib in $libs; do
  ref_args+=(--lib "$lib")
done
for port in $removed; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" $sources

# the netlist without the same ports, and the synthesis stages as hints
python3 "$here/drop_ports.py" "$netlist" $removed > "$work/in/net.v"
cp -r "$stages" "$work/in/st"

quote_list() {
  local out=""
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  printf '%s' "$out"
}
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote_list $libs)|" \
    -e "s|@CLOCKS@|$(quote_list $clocks)|" \
    -e "s|@CONSTANTS@|scan_en: 0|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck exit $status" > result.txt
if [ "$status" -ne 0 ]; then
  echo "equivalence of $top: not proved (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equivalence of $top: proved"
