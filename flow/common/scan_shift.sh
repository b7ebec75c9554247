#!/bin/sh
# usage: VERILATE=COMMAND CELL_MODELS=COMMAND THREADS=N [CHAIN_LIST=FILE] scan_shift.sh NETLIST TESTBENCH PLATFORM_DIR WORK_DIR [BLOCK_NETLIST...]
# Builds the netlist, and the netlists of the hardened blocks that it
# instantiates, with cell models that CELL_MODELS writes from the slow
# Liberty and runs the scan shift testbench, compiled by VERILATE with
# Verilator's options. Fails on any broken or short chain, and on a chain
# whose length differs from CHAIN_LIST (scan_chains.txt of the layout).
set -e
for file in "$1" "$2" ${CHAIN_LIST:+"$CHAIN_LIST"}; do
    [ -s "$file" ] || { echo "FAIL scan shift: cannot read $file"; exit 1; }
done
netlist=$(realpath "$1")
testbench=$(realpath "$2")
platform=$(realpath "$3")
work=$4
shift 4
blocks=""
for block in "$@"; do
    [ -s "$block" ] || { echo "FAIL scan shift: cannot read $block"; exit 1; }
    blocks="$blocks $(realpath "$block")"
done
chain_list=${CHAIN_LIST:+$(realpath "$CHAIN_LIST")}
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
# A spare flop whose clock pin is open or on a tie cell's output stays off
# the chains too and is not counted. Once a change clocks it, it counts.
flop_pattern='^\s*(SDF|DFF)\w+_ASAP7_75t_\w+\s'
count_flops() {
    awk '
        function pin_net(pin,    found) {
            if (!match($0, "\\." pin "\\([^)]*\\)"))
                return ""
            found = substr($0, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
            gsub(/^ +| +$/, "", found)
            return found
        }
        BEGIN { RS = ";" }
        {
            gsub(/[ \t\r\n]+/, " ")
            sub(/^ /, "")
            cell = $1
            if (cell ~ /^TIE(LO|HI)x/) {
                tie[pin_net("L")] = 1
                tie[pin_net("H")] = 1
            } else if (cell ~ /^(SDF|DFF)[A-Za-z0-9_]*_ASAP7_75t_/) {
                flops++
                if ($2 ~ /^spare_[0-9]+_/)
                    spare_clock[$2] = pin_net("CLK")
            }
        }
        END {
            delete tie[""]
            for (name in spare_clock)
                if (spare_clock[name] == "" || spare_clock[name] ~ /^1.b[01]$/ || spare_clock[name] in tie)
                    flops--
            print flops + 0
        }
    ' "$1"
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

# macro models, the register file's unless MACRO_MODELS names others
macro_models=${MACRO_MODELS:-$root/macros/fakeregfile_64x64.sv}
for model in $macro_models; do
    [ -s "$model" ] || { echo "FAIL scan shift: cannot read $model"; exit 1; }
done
${VERILATE:?no simulator given} --binary --timing -O2 -j "${THREADS:-4}" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -DFLOPS="$flops" -DSYNC_FLOPS="$sync_flops" \
    cells.v clock_gates.sv $macro_models $blocks "$netlist" "$testbench" \
    --Mdir obj > build.log 2>&1 || { tail -20 build.log; exit 1; }
./obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 ${chain_list:+"+chains=$chain_list"}
