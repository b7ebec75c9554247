#!/bin/sh
# usage: VERILATE=COMMAND CELL_MODELS=COMMAND THREADS=N scan_shift.sh NETLIST TESTBENCH PLATFORM_DIR WORK_DIR [BLOCK_NETLIST...]
# Builds the netlist, and the netlists of the hardened blocks that it
# instantiates, with cell models that CELL_MODELS writes from the slow
# Liberty and runs the scan shift testbench, compiled by VERILATE with
# Verilator's options. Fails on any broken or short chain.
set -e
netlist=$(realpath "$1")
testbench=$(realpath "$2")
platform=$(realpath "$3")
work=$4
shift 4
blocks=""
for block in "$@"; do
    blocks="$blocks $(realpath "$block")"
done
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"
cd "$work"

# cell models
# Liberty gives no function for the clock gates, so each clock gate of the
# netlist gets a model written here: the enable is latched while the clock
# is low, with the test enable beside it.
${CELL_MODELS:?no cell model writer given} cells.v "$platform"/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* \
    > cells.log 2>&1 || { tail -5 cells.log; exit 1; }
for gate in $(cat "$netlist" $blocks | grep -oE '^\s*ICG\w+_ASAP7_75t_\w+' | sort -u); do
    cat <<MODEL
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done > clock_gates.sv

# every flop of the netlist and of each block copy, scan or not
# Synchronizer stages are counted apart, because they stay off the chains.
# Spare flops stay off the chains too and are not counted.
flop_pattern='^\s*(SDF|DFF)\w+_ASAP7_75t_\w+\s'
count_flops() {
    grep -E "$flop_pattern" "$1" | grep -cvE '\sspare_[0-9]+_' || true
}
flops=$(count_flops "$netlist")
sync_flops=$(grep -E "$flop_pattern" "$netlist" | grep -cE '_sync\.(first_stage|data_out)' || true)
echo "netlist $netlist: $flops flops, $sync_flops in synchronizers"
for block in $blocks; do
    module=$(sed -nE 's/^\s*module\s+(\w+).*/\1/p' "$block" | tail -1)
    copies=$(grep -cE "^\s*$module\s" "$netlist" || true)
    block_flops=$(count_flops "$block")
    echo "block $module: $copies copies of $block_flops flops"
    flops=$((flops + copies * block_flops))
done

${VERILATE:?no simulator given} --binary --timing -O2 -j "${THREADS:-4}" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -DFLOPS="$flops" -DSYNC_FLOPS="$sync_flops" \
    cells.v clock_gates.sv "$root/macros/fakeregfile_64x64.sv" $blocks "$netlist" "$testbench" \
    --Mdir obj > build.log 2>&1 || { tail -20 build.log; exit 1; }
./obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7
