#!/usr/bin/env bash
set -eu

if [ "$1" = --version ]; then
  echo "signoff stand-in"
  exit 0
fi

name=$(basename "$2" .toml)
echo "$name $*" >> "$STUB_LOG"

out=build/signoff/$name
rm -rf "$out"
mkdir -p "$out"
verdict=${STUB_VERDICT:-OPEN}
printf '{"top": "%s", "verdict": "%s", "figures": {}, "inputs": {}}\n' "$name" "$verdict" > "$out/report.json"
echo "SIGNOFF $verdict $name"
[ "$verdict" != FAIL ]
