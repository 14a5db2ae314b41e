#!/usr/bin/env bash
# Equivalence check of one level
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
: "${EQCHECK_TOP:?}" "${EQCHECK_SOURCE:?}" "${EQCHECK_HINTS:?}" "${EQCHECK_RTL:?}" "${EQCHECK_LIBS:?}" "${EQCHECK_WORK:?}"
EQCHECK_EXE=${EQCHECK_EXE:-eqcheck}
SYNTH_EXE=${SYNTH_EXE:-gatesyn}
EQCHECK_PNR=${EQCHECK_PNR:-laypnr -no_init -no_splash -exit}
EQCHECK_CLOCKS=${EQCHECK_CLOCKS:-clk}
EQCHECK_CONTROL_RULE=${EQCHECK_CONTROL_RULE:-on}
EQCHECK_CLOCK_GATES=${EQCHECK_CLOCK_GATES:-as_cells}
export EQCHECK_SCAN_CELLS=${EQCHECK_SCAN_CELLS:-SDF*}
export EQCHECK_SCAN_OUTPUTS=${EQCHECK_SCAN_OUTPUTS:-scan_out}
EQCHECK_SCAN_ENABLE=${EQCHECK_SCAN_ENABLE:-scan_en}

# check the inputs before anything runs
for input in "$EQCHECK_SOURCE" $EQCHECK_RTL $EQCHECK_LIBS ${EQCHECK_MACRO_LIBS:-}; do
  [[ -f $input ]] || { echo "eqcheck: missing $input"; exit 1; }
done
liberty=$(readlink -f $EQCHECK_LIBS ${EQCHECK_MACRO_LIBS:-})
[[ -f $EQCHECK_HINTS/hints.lec ]] \
  || { echo "eqcheck: no hints in $EQCHECK_HINTS; synthesize this level again to write them"; exit 1; }

# The checker refuses paths through symbolic links and inputs in its own folder.
work=$(readlink -m "$EQCHECK_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"
start=$(date +%s)

# write the netlist from the layout, and a copy without scan outputs if chains are in
echo "eqcheck: $EQCHECK_TOP, netlist of $EQCHECK_SOURCE"
EQCHECK_NETLIST=$work/in/netlist.v EQCHECK_SCANLESS_NETLIST=$work/in/netlist_scanless.v \
  $EQCHECK_PNR "$tools/eqcheck_netlist.tcl" > netlist.log 2>&1 \
  || { tail -n 20 netlist.log; echo "eqcheck: the netlist could not be written, see $work/netlist.log"; exit 1; }
grep '^netlist:' netlist.log
candidate=in/netlist.v
remove=()
constants=""
if [[ -f in/netlist_scanless.v ]]; then
  candidate=in/netlist_scanless.v
  for port in $EQCHECK_SCAN_OUTPUTS; do
    remove+=(--remove-port "$port")
  done
  constants="constants: {$EQCHECK_SCAN_ENABLE: 0}"
  echo "eqcheck: scan chains found, $EQCHECK_SCAN_ENABLE held at 0 and $EQCHECK_SCAN_OUTPUTS left out"
fi

# write the reference from the RTL
echo "eqcheck: writing the reference"
libs=()
for lib in $liberty; do
  libs+=(--lib "$lib")
done
boxes=()
for box in ${EQCHECK_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done
"$SYNTH_EXE" ref --top "$EQCHECK_TOP" "${libs[@]}" "${boxes[@]}" "${remove[@]}" \
    -o in/reference.v --findings in/reference.findings $EQCHECK_RTL > reference.log 2>&1 \
  || { tail -n 20 reference.log; echo "eqcheck: no reference, see $work/reference.log"; exit 1; }

# Show where the RTL leaves values open. The job keeps golden_x: free, so the netlist
# has to agree whatever such a value holds.
open=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' in/reference.findings || true)
if [[ -n $open ]]; then
  echo "$open" | head -n 20 | sed 's/^/eqcheck: open in the RTL: /'
fi

# take the hints of the synthesis run, and refuse a job that lacks a key they ask for
cp -r "$EQCHECK_HINTS" in/hints
job_keys="clock_gates: $EQCHECK_CLOCK_GATES control_rule: $EQCHECK_CONTROL_RULE"
while read -r key value; do
  if [[ " $job_keys " != *" $key $value "* ]]; then
    echo "eqcheck: the hints need '$key $value', which this level's settings lack"
    exit 1
  fi
done < <(sed -n 's/^# the job needs \([a-z_]*:\) \(.*\)$/\1 \2/p' in/hints/hints.lec)

# write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['$candidate', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$EQCHECK_TOP'"
  echo "verilog_design2_top: '$EQCHECK_TOP'"
  echo "liberty_files:"
  for lib in $liberty; do
    echo "  - '$lib'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $EQCHECK_CLOCKS | sed 's/ /, /g')]"
  echo "clock_gates: $EQCHECK_CLOCK_GATES"
  echo "control_rule: $EQCHECK_CONTROL_RULE"
  [[ -z $constants ]] || echo "$constants"
  echo "hints: ['in/hints']"
  echo "threads: ${THREADS:-8}"
  echo "budget_wall_s: ${EQCHECK_WALL:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# prove; exit 0 is the only pass
echo "eqcheck: proving, at most ${EQCHECK_WALL:-3600} s"
status=0
"$EQCHECK_EXE" --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict:' run.log || tail -n 20 run.log
echo "$EQCHECK_TOP exit $status $seconds s" >> times.txt

# list what was not proved
if [[ $status -ne 0 && -f report.json ]]; then
  python3 - report.json <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"eqcheck: {report.get('verdict')} ({report.get('end')}) {report.get('why') or ''}")
for reason in report.get("reasons") or []:
    print(f"  reason: {reason}")
for design in report.get("designs") or []:
    points = design.get("compare_points") or {}
    print(f"  {design.get('role')}: {points.get('common')} points, open {points.get('open')}, broken {points.get('broken')}")
comparison = report.get("comparison") or {}
for difference in (comparison.get("differences") or [])[:16]:
    print(f"  differs: golden {difference.get('golden')}, netlist {difference.get('candidate')}, frame {difference.get('frames')}")
PYTHON
fi
if [[ $status -ne 0 ]]; then
  echo "eqcheck: $EQCHECK_TOP not proved (exit $status) after $seconds s, see $work/run.log and $work/report.json"
  exit 1
fi
echo "eqcheck: $EQCHECK_TOP proved equal to its RTL in $seconds s"
