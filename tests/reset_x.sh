#!/bin/bash
# Four-state reset simulation of the RTL in Icarus, or with --self-test of a broken clock gate that must fail
# DESIGN names another design list (the change order's eco/design.json), and ID_VERSION the ID register's
# version byte that it reads back.
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN:-design.json}
build=build/checks/reset_x/$(dirname $design)
mkdir -p $build
command -v iverilog > /dev/null || { echo "RESET X CHECK FAIL: iverilog not found"; exit 1; }

# Clock gate cell model
# The platform ships only the RVT model of the clock gate, so the LVT cell is derived from it here.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -n '/^primitive altos_latch /,/^endprimitive/p' $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $build/icg.v
sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $build/icg.v
grep -q '^module ICGx1_ASAP7_75t_L' $build/icg.v || { echo "RESET X CHECK FAIL: no ICGx1 model in $cells"; exit 1; }

# Address macro model
# Icarus can't parse the model's edge-sensitive specify path, so we drop its specify block.
sram=$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x34.v
[ -f $sram ] || { echo "RESET X CHECK FAIL: $sram not found"; exit 1; }
sed '/^ *specify/,/^ *endspecify/d' $sram > $build/fakeram7_256x34.v

# Sources
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'$design'"))["files"]))')
if [ "${1:-}" = "--self-test" ]; then
    # Bad input: a copy of the wrapper whose gate opens on its load enable alone, so gated flops never see
    # the synchronous reset. The check must then find X on the control outputs.
    gate=$(printf '%s\n' $rtl | grep '/tansy_clock_gate\.v$')
    sed 's/assign open_gate = enable | reset;/assign open_gate = enable;/' $gate > $build/tansy_clock_gate.v
    cmp -s $gate $build/tansy_clock_gate.v && { echo "SELF-TEST FAIL: the gate's enable was not found"; exit 1; }
    rtl=${rtl/$gate/$build/tansy_clock_gate.v}
fi

iverilog -g2005 -s reset_x_tb -Preset_x_tb.ID_VERSION=${ID_VERSION:-1} -o $build/reset_x.vvp tests/reset_x_tb.v $rtl \
    models/fakeregfile_128x64.v $build/fakeram7_256x34.v $build/icg.v 2> $build/compile.log \
    || { cat $build/compile.log; echo "RESET X CHECK FAIL: compile"; exit 1; }
vvp -n $build/reset_x.vvp > $build/reset_x.log || true
grep -v '^warning: ce_in' $build/reset_x.log | head -40

if [ "${1:-}" = "--self-test" ]; then
    grep -q '^RESET X CHECK FAIL' $build/reset_x.log || { echo "SELF-TEST FAIL: the broken clock gate went unnoticed"; exit 1; }
    echo "SELF-TEST PASS: the broken clock gate was caught"
else
    grep -q '^RESET X CHECK PASS' $build/reset_x.log || { echo "RESET X CHECK FAIL: see $build/reset_x.log"; exit 1; }
fi
