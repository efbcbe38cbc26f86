#!/usr/bin/env bash
# ============================================================================
# require.sh: fails unless every tool the project calls is installed
# ============================================================================

set -u
status=0
for command in signoff verilator gatesyn laypnr poppy eqcheck openroad; do
  if ! command -v "$command" >/dev/null; then
    echo "require: $command is not installed" >&2
    status=1
  fi
done
exit $status
