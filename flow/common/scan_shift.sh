#!/bin/sh
# usage: scan_shift.sh NETLIST TESTBENCH PLATFORM_DIR WORK_DIR
# Builds the netlist with cell models from the slow Liberty and runs the
# scan shift testbench in Verilator. Fails on any broken or short chain.
set -e
netlist=$(realpath "$1")
testbench=$(realpath "$2")
platform=$(realpath "$3")
work=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"
cd "$work"

# cell models
# Liberty gives no function for the clock gates, so each clock gate of the
# netlist gets a model written here: the enable is latched while the clock
# is low, with the test enable beside it.
{
    for liberty in "$platform"/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*; do
        echo "read_liberty -ignore_miss_func $liberty"
    done
    echo "write_verilog -noattr cells.v"
} > cells.ys
TMPDIR=/tmp yosys -q -s cells.ys
for gate in $(grep -oE '^\s*ICG\w+_ASAP7_75t_\w+' "$netlist" | sort -u); do
    cat <<MODEL
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done > clock_gates.sv

# every flop of the netlist, scan or not
flops=$(grep -cE '^\s*(SDF|DFF)\w+_ASAP7_75t_\w+\s' "$netlist")
echo "netlist $netlist: $flops flops"

verilator --binary --timing -O2 -j 8 --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -DFLOPS="$flops" \
    cells.v clock_gates.sv "$root/macros/fakeregfile_64x64.sv" "$netlist" "$testbench" \
    --Mdir obj > build.log 2>&1 || { tail -20 build.log; exit 1; }
./obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7
