#!/bin/sh
# ============================================================================
# reset_check_bad_rtl.sh : RTL copy with the write response reset removed
# ============================================================================

# Usage: reset_check_bad_rtl.sh OUTPUT_DIR RTL_FILES...
# Copies the RTL under OUTPUT_DIR, keeping the paths, and takes b_valid_q out
# of the AXI4-Lite reset branch, so that axi_bvalid stays unknown after
# axi_aresetn with no write and no bready.

set -e
output=$1
shift
rm -rf "$output"
for file in "$@"; do
  mkdir -p "$output/$(dirname "$file")"
  cp "$file" "$output/$file"
done

target=$output/rtl/top/ktr_axi_regs.sv
before=$(grep -c "b_valid_q <= 1'b0;" "$target")
sed -i "0,/^ *b_valid_q <= 1'b0;/{/^ *b_valid_q <= 1'b0;/d}" "$target"
after=$(grep -c "b_valid_q <= 1'b0;" "$target" || true)
if [ "$after" -ne $((before - 1)) ]; then
  echo "reset_check_bad_rtl.sh: no reset of b_valid_q found in $target" >&2
  exit 1
fi
