#!/bin/sh
# deliberate test bug for the mutant proofs: the decoder abort proof reads
# its miter with the wrong property, so the proof must fail
set -e

file=${FAULT_SRC:-.}/formal/decoder_abort.sby
sed -i 's/^proof: read_verilog -formal -sv decoder_abort_miter.sv$/proof: read_verilog -formal -sv -DWRONG decoder_abort_miter.sv/' $file
grep -q '^proof: read_verilog -formal -sv -DWRONG decoder_abort_miter.sv$' $file
