#!/usr/bin/env bash
# the tools that the project's make targets call, installed on the machine image
missing=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad yosys klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
