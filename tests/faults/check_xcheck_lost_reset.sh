#!/bin/sh
# deliberate test bug for the four-state check: the write response valid of
# the AXI4-Lite port loses its reset, so it stays unknown after reset
set -e

file=${FAULT_SRC:-.}/rtl/axil_regs.v
before=$(grep -c 'bvalid_held <= 1.b0;' $file)
sed -i '/if (axil_rst) begin/,/end else begin/{/bvalid_held <= 1.b0;/d}' $file
test $(grep -c 'bvalid_held <= 1.b0;' $file) -eq $((before - 1))
