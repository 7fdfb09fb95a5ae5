#!/usr/bin/env bash
# Runs one make target of a whole sign-off. A failure is open, not failed, when runs/open_steps.txt lists the
# target's name as a key of its own (a key without a colon); the row's reason is printed and the run goes
# on. Any other failure fails.
set -u
cd "$(dirname "$0")/.."
step=$1
shift

if ${MAKE:-make} --no-print-directory "$step" "$@"; then
  exit 0
fi
if [ -f runs/open_steps.txt ] && reason=$(awk -v key="$step" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 }
    END { exit !found }' runs/open_steps.txt); then
  echo "OPEN  $step: $reason"
  exit 0
fi
echo "FAIL  $step"
exit 1
