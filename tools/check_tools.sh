#!/usr/bin/env bash
# Tool presence
set -uo pipefail

# Every tool below ships with the machine image and has no package in the registries that CI
# reaches, so a missing one stops the run here instead of failing a later step obscurely.
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad yosys verilator python3 make sha256sum; do
  if command -v "$tool" > /dev/null; then
    echo "found ${tool}: $(command -v "$tool")"
  else
    echo "missing ${tool}"
    missing=1
  fi
done
exit "$missing"
