#!/bin/sh
# ============================================================================
# read_pipe_enable_stuck.sh : RTL copy with every macro always enabled
# ============================================================================

# Usage: read_pipe_enable_stuck.sh OUTPUT_DIR RTL_FILES...
# Copies the RTL under OUTPUT_DIR, keeping the paths, and holds the read
# pipe's macro enables at 1 outside reset, so that every macro reads in each
# idle cycle.

set -e
output=$1
shift
rm -rf "$output"
for file in "$@"; do
  mkdir -p "$output/$(dirname "$file")"
  cp "$file" "$output/$file"
done

target=$output/rtl/bank/ktr_read_pipe.sv
sed -i "s/memory_enable\[m\] <= read_here || write_here;/memory_enable[m] <= 1'b1;/" "$target"
if ! grep -q "memory_enable\[m\] <= 1'b1;" "$target"; then
  echo "read_pipe_enable_stuck.sh: no macro enable found in $target" >&2
  exit 1
fi
