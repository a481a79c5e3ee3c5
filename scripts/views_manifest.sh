#!/usr/bin/env bash
# ============================================================================
# views_manifest.sh  Sizes and checksums of the uncommitted views
# ============================================================================

set -euo pipefail

manifest=$1
shift

rule=$(printf '=%.0s' $(seq 76))
{
  echo "# $rule"
  echo "# $(basename "$manifest")  Manifest of the large hand-off views"
  echo "# $rule"
  echo "# Generated file: make views writes it with scripts/views_manifest.sh, and"
  echo "# make views-commit copies it into views/. The GDS, the netlist and the"
  echo "# SPEF files are not committed, and this list identifies them."
  echo "file,bytes,sha256"
  for view in "$@"; do
    echo "$(basename "$view"),$(stat -c %s "$view"),$(sha256sum "$view" | cut -d ' ' -f 1)"
  done
} > "$manifest.tmp"
mv "$manifest.tmp" "$manifest"
