#!/bin/bash
# Installed tools check
set -euo pipefail

# Report each tool that the flow calls and is missing
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool at $(command -v "$tool")"
  else
    echo "tools: missing $tool"
    missing=1
  fi
done
exit $missing
