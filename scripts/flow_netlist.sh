#!/usr/bin/env bash
# ============================================================================
# flow_netlist.sh  Netlist of the last stage the flow has built
# ============================================================================

# Prints the path of the netlist. A stage that wrote a database but no
# netlist gets one written from its database into the given folder, with
# the layout command that LAYOUT_RUN holds.

set -euo pipefail

build=$1
out=$2

last=$(ls "$build"/[0-9]*.odb 2> /dev/null | sort -V | tail -n 1 || true)
if [[ -z $last ]]; then
  if [[ -s $build/1_synth.v ]]; then
    echo "$build/1_synth.v"
    exit 0
  fi
  echo "flow_netlist: no netlist and no database in $build" >&2
  exit 1
fi

# A stage older than the one before it means the flow is part way through
# a rebuild, and the last netlist no longer stands for the design.
for earlier in "$build"/1_synth.v "$build"/[0-9]*.odb; do
  if [[ $earlier -nt $last ]]; then
    echo "flow_netlist: $earlier is newer than $last, so the flow is not up to date" >&2
    exit 1
  fi
done

stage=$(basename "$last" .odb)
if [[ -s $build/$stage.v && ! $build/$stage.v -ot $last ]]; then
  echo "$build/$stage.v"
  exit 0
fi

mkdir -p "$out"
netlist=$out/$stage.v
if [[ ! -s $netlist || $netlist -ot $last ]]; then
  STAGE_IN=$last STAGE_OUT=$netlist.tmp $LAYOUT_RUN -log "$out/$stage.log" scripts/write_netlist.tcl > /dev/null \
    || { echo "flow_netlist: no netlist written from $last, see $out/$stage.log" >&2; exit 1; }
  mv "$netlist.tmp" "$netlist"
fi
echo "$netlist"
