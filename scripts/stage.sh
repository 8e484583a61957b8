#!/bin/bash
# Runs a build stage only when the content of its inputs or its command changed.
# usage: scripts/stage.sh NAME "INPUT FILES" COMMAND...
set -euo pipefail

name=$1 inputs=$2
shift 2
stamp=build/stamps/$name
mkdir -p build/stamps

digest=$( { printf '%s\n' "$*"; for file in $inputs; do sha256sum "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
