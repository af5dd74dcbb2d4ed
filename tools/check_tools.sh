#!/usr/bin/env bash
# Design tools that the build needs

status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator; do
  if command -v "$tool" > /dev/null 2>&1; then
    echo "tools: $tool found"
  else
    echo "tools: $tool is not installed on this machine"
    status=1
  fi
done
exit $status
