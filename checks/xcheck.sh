#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: checks/xcheck.sh rtl WORK_DIR SOURCE... | checks/xcheck.sh gates WORK_DIR NETLIST"
    exit 1
fi
kind=$1
work=$2
shift 2
python=${PYTHON:-python3}
yosys=${YOSYS:-yosys}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
limit=${XCHECK_TIMEOUT:-1800}

fail() {
    echo "xcheck: FAIL $*"
    exit 1
}

for tool in "$python" "$yosys" "$iverilog" "$vvp" timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on the PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ $# -gt 0 ]] || fail "no sources"
for file in "$@"; do
    [[ -s $file ]] || fail "no $file"
done
mkdir -p "$work"
rm -f "$work"/{frt.v,cells.v,elaborate.log,compile.log,xcheck.vvp,simulation.log}

# DESIGN
# Icarus cannot elaborate the RTL's packed-array parameters, so Yosys elaborates it first, with processes
# turned into registers and multiplexers and no optimisation. The clock gate keeps the platform model.
case $kind in
    rtl)
        XCHECK_OUTPUT=$work/frt.v XCHECK_SOURCES="$*" "$yosys" -q -l "$work/elaborate.log" \
            -c checks/xcheck_elaborate.tcl > /dev/null 2>&1 || fail "elaboration failed, see $work/elaborate.log"
        design=("$work/frt.v" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
        ;;
    gates)
        "$python" checks/cell_models.py --netlist "$1" --output "$work/cells.v" \
            --macros fakeram_256x128,fakeregfile_64x64,fakeregfile_128x64
        design=("$1" "$work/cells.v")
        ;;
    *)
        fail "unknown kind $kind"
        ;;
esac

# SIMULATION
"$iverilog" -g2012 -o "$work/xcheck.vvp" -s xcheck_tb checks/xcheck_tb.sv "${design[@]}" tb/models/*.v \
    > "$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"
status=0
timeout "$limit" "$vvp" -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1 || status=$?
grep '^xcheck_tb:' "$work/simulation.log" || true
[[ $status -eq 124 ]] && fail "simulation ran past ${limit} s"
[[ $status -eq 0 ]] || fail "simulation exited with $status, see $work/simulation.log"
grep -q '^xcheck_tb: PASS' "$work/simulation.log" || fail "control outputs unknown or high during reset, see $work/simulation.log"
