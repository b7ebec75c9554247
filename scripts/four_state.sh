#!/bin/sh
# usage: four_state.sh WORK_DIR [NETLIST...]
# With no netlist the engine's RTL is simulated, else the netlists of the
# engine and the slice. SIMULATE holds the simulator's command, which takes
# a file list as its last argument, and CELL_MODELS the command that writes
# cell models to its first argument from the Liberty files after it.
# FOUR_STATE_SOURCE names another folder with rtl, macros and tb, such as a
# patched copy of the repository's. FOUR_STATE_MACRO_MODELS names the macro
# models, by default the register file's in that folder.
set -e
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
source_root=${FOUR_STATE_SOURCE:-$root}

if [ -z "$SIMULATE" ]; then
    echo "FAIL four_state: SIMULATE is not set"
    exit 1
fi
if [ -z "$CELL_MODELS" ]; then
    echo "FAIL four_state: CELL_MODELS is not set"
    exit 1
fi
if [ $# -lt 1 ]; then
    echo "FAIL four_state: no work folder given"
    exit 1
fi
for folder in rtl/lib rtl/slice rtl/top macros tb; do
    if [ ! -d "$source_root/$folder" ]; then
        echo "FAIL four_state: no $folder under $source_root"
        exit 1
    fi
done
source_root=$(cd "$source_root" && pwd)
macro_models=${FOUR_STATE_MACRO_MODELS:-$source_root/macros/fakeregfile_64x64.sv}
for model in $macro_models; do
    if [ ! -s "$model" ]; then
        echo "FAIL four_state: cannot read $model"
        exit 1
    fi
done
shift
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "FAIL four_state: cannot read $file"
        exit 1
    fi
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

# cell models from the slow Liberty
# Liberty gives the clock gates no function, so they get no model there and
# are modelled here: the enable is latched while the clock is low.
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* 2>/dev/null || true)
if [ -z "$libraries" ]; then
    echo "FAIL four_state: no Liberty under $platform"
    exit 1
fi
$CELL_MODELS "$work/cells.v" $libraries > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; exit 1; }
for gate in $(zcat -f $libraries | grep -oE 'cell\s*\(\s*"?ICG\w+' | sed -E 's/.*\(\s*"?//' | sort -u); do
    cat <<MODEL
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done > "$work/clock_gates.sv"
if ! grep -q '^module ICG' "$work/clock_gates.sv"; then
    echo "FAIL four_state: no clock gate cell found in the Liberty"
    exit 1
fi

# design files
if [ $# -eq 0 ]; then
    design=$(ls "$source_root"/rtl/lib/*.sv "$source_root"/rtl/slice/*.sv "$source_root"/rtl/top/*.sv)
    echo "four-state simulation of the engine RTL${FOUR_STATE_SOURCE:+ in $source_root/rtl}"
else
    design=$(realpath "$@")
    echo "four-state simulation of $*"
fi
{
    echo "$work/cells.v"
    echo "$work/clock_gates.sv"
    for model in $macro_models; do
        echo "$model"
    done
    for file in $design; do
        echo "$file"
    done
    echo "$source_root/tb/four_state_tb.sv"
} > "$work/files.f"

cd "$work"
status=0
$SIMULATE "$work/files.f" > "$work/simulation.log" 2>&1 || status=$?
grep -E 'Error|error|unknown|checked|FOUR STATE' "$work/simulation.log" | head -30
if [ $status -ne 0 ] || [ "$(grep -c '^FOUR STATE PASS' "$work/simulation.log")" -ne 1 ]; then
    tail -5 "$work/simulation.log"
    echo "FAIL four_state: see $work/simulation.log"
    exit 1
fi
echo "PASS four_state"
