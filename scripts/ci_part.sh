#!/usr/bin/env bash
# Timed part of CI
#
# scripts/ci_part.sh TIMES_FILE PART COMMAND [ARGUMENT ...]
set -uo pipefail
if [[ $# -lt 3 ]]; then
  echo "usage: scripts/ci_part.sh TIMES_FILE PART COMMAND [ARGUMENT ...]"
  exit 2
fi
times=$1
part=$2
shift 2

# run the part and note its wall time, and whether it failed
echo "ci: $part starts"
start=$(date +%s)
"$@"
status=$?
seconds=$(( $(date +%s) - start ))
verdict=passed
[[ $status -eq 0 ]] || verdict="failed ($status)"
echo "ci: $part $seconds s $verdict" | tee -a "$times"
exit $status
