#!/usr/bin/env bash
# Equivalence of two netlists of one level, register by register
#
# usage: netlists.sh TOP WORK_PARENT GOLDEN CANDIDATE 'LIBS' 'CLOCKS' THREADS BUDGET_S
#
# Both netlists keep every register under its own name, so the registers are
# paired and the claim is the strict one. eqcheck refuses paths through
# symbolic links and inputs in its working folder, as in run.sh.
set -euo pipefail

top=$1
level=$2
golden=$3
candidate=$4
libs=$5
clocks=$6
threads=$7
budget=$8

work=$(realpath "$level")/eqcheck_netlists
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

args=(in/golden.v in/candidate.v --top "$top" --paired --threads "$threads" --wall "$budget"
      --report report.json --log eqcheck.log)
for lib in $libs; do
  args+=(--lib "$(realpath "$lib")")
done
for clock in $clocks; do
  args+=(--clock "$clock")
done

# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$work"
set +e
eqcheck "${args[@]}"
status=$?
set -e
echo "eqcheck exit $status" > result.txt
if [ "$status" -ne 0 ]; then
  echo "equivalence of $top netlists: not proved (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equivalence of $top netlists: proved"
