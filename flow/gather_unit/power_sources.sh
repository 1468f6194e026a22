#!/bin/bash
# Bump sources of the top for sign-off: copy from the floorplan's build, or --check a copy
set -eo pipefail

check=0
if [ "$1" = "--check" ]; then
  check=1
  shift
fi
built=${1:-build}/gather_unit/reports/power_sources.toml
committed=signoff/gather_unit.power.toml

if [ ! -s "$built" ]; then
  echo "power sources: $built is missing; run the top's floorplan first"
  exit 1
fi

if [ $check = 1 ]; then
  if ! cmp -s "$built" "$committed"; then
    echo "power sources: $committed differs from $built; the grid or floorplan changed"
    diff "$committed" "$built" | head -5
    exit 1
  fi
  echo "power sources: $committed matches $built"
else
  cp "$built" "$committed"
  echo "power sources: $committed written from $built"
fi
