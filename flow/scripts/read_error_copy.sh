#!/usr/bin/env bash
set -euo pipefail

# release 1.0 sources, then the read-error patches over them
out=$1
rm -rf "$out/rtl" "$out/tb" "$out/model" "$out/tests"
mkdir -p "$out/rtl" "$out/tb" "$out/model" "$out/tests"
cp rtl/*.v "$out/rtl/"
cp tb/* "$out/tb/"
cp model/*.py "$out/model/"
cp -r tests/cases "$out/tests/"
for part in rtl tb model; do
  if [ -d "eco/read_error/$part" ]; then
    cp eco/read_error/$part/* "$out/$part/"
  fi
done
if [ -d eco/read_error/tests/cases ]; then
  cp -r eco/read_error/tests/cases/. "$out/tests/cases/"
fi
