#!/bin/bash
# listed.sh KEY COMMAND...: run one of the project's own checks. A failure
# passes only while signoff/pending lists KEY, so that a known miss stays
# visible without stopping a landing; a listed check that passes must be
# taken off the list.
set -uo pipefail
cd "$(dirname "$0")/.."

key=$1
shift

pending=signoff/pending
if [ "${*: -2:1}" = "--pending" ]; then
  pending=${*: -1}
  set -- "${@:1:$(($# - 2))}"
fi

listed=no
if [ -f "$pending" ] && grep -qE "^${key}[[:space:]]" "$pending"; then
  listed=yes
fi

"$@"
status=$?

if [ $status -eq 0 ] && [ $listed = yes ]; then
  echo "listed: $key passes and must come off signoff/pending"
  exit 1
fi
if [ $status -ne 0 ] && [ $listed = yes ]; then
  echo "listed: $key fails and is on $pending: $(grep -E "^${key}[[:space:]]" "$pending" | head -1)"
  exit 0
fi
exit $status
