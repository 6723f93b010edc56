#!/usr/bin/env bash
# Stops CI early when one of the installed design tools is missing from PATH.
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
