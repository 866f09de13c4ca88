#!/usr/bin/env bash
set -uo pipefail

# A log passes only if its check ran to the end and found nothing. With strict, any warning or
# error that the tools print after the check's first CHECK line fails it too.
log=$1
strict=${2:-}
if ! grep -q '^CHECK DONE' "$log"; then
  echo "$log: the check did not run to its end"
  exit 1
fi
status=0
if grep '^CHECK FAIL' "$log"; then
  status=1
fi
if [ -n "$strict" ]; then
  if sed -n '/^CHECK /,$p' "$log" | grep -E '^\[(WARNING|ERROR)|^Error|^Warning'; then
    status=1
  fi
fi
exit $status
