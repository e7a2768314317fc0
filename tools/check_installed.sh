#!/usr/bin/env bash
# Installed tools check
set -euo pipefail

tools=(signoff gatesyn laypnr poppy eqcheck openroad verilator)

missing=0
for tool in "${tools[@]}"; do
  if path=$(command -v "$tool"); then
    echo "installed: $tool ($path)"
  else
    echo "FAIL: $tool is not installed"
    missing=$((missing + 1))
  fi
done

if [ "$missing" -gt 0 ]; then
  echo "FAIL: $missing of ${#tools[@]} tools missing"
  exit 1
fi
echo "PASS: all ${#tools[@]} tools installed"
