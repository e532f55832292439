#!/bin/bash
# Installed tools of the flow
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool $("$tool" --version 2>/dev/null | head -1)"
  else
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit $missing
