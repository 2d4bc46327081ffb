#!/bin/sh
# Proves that the zero-exponent branch of the FP32-to-Q2.13 conversion gives the
# same ok and code as the general branch, so that taking it out changes nothing.
set -e
work=${1:-build/formal}
mkdir -p "$work"
sed -e 's/^module hge_f2q /module general_branch /' \
    -e "s/end else if (exponent == 8'd0) begin/end else if (1'b0) begin/" \
    rtl/solver/hge_f2q.sv > "$work/general_branch.sv"
if cmp -s rtl/solver/hge_f2q.sv "$work/general_branch.sv" || ! grep -q "if (1'b0)" "$work/general_branch.sv"; then
    echo "F2Q ZERO BRANCH FAIL: the zero-exponent branch was not found"
    exit 1
fi
if yosys -q -p "read_verilog -sv rtl/solver/hge_f2q.sv $work/general_branch.sv; proc; opt_clean; \
        miter -equiv -flatten -make_assert hge_f2q general_branch miter; hierarchy -top miter; \
        sat -verify -prove-asserts -show-inputs miter" > "$work/f2q_zero_branch.log" 2>&1; then
    echo "F2Q ZERO BRANCH PASS: equal on every input"
else
    tail -20 "$work/f2q_zero_branch.log"
    echo "F2Q ZERO BRANCH FAIL: the branches differ or the proof did not end"
    exit 1
fi
