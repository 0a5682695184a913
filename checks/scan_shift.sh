#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 3 ]]; then
    echo "usage: checks/scan_shift.sh NETLIST SCAN_CHAINS WORK_DIR"
    exit 1
fi
netlist=$1
chains=$2
work=$3
python=${PYTHON:-python3}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
limit=${SCAN_TIMEOUT:-1800}

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

for tool in "$python" "$iverilog" "$vvp" timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on the PATH"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for file in "$netlist" "$chains"; do
    [[ -s $file ]] || fail "no $file"
done
mkdir -p "$work"
rm -f "$work"/{cells.v,expected.json,stimulus.mem,cycles,shift.vvp,trace.txt,simulation.log,result.txt}

# CELL MODELS
"$python" checks/cell_models.py --netlist "$netlist" --output "$work/cells.v" \
    --macros fakeram_256x128,fakeregfile_64x64,fakeregfile_128x64

# STIMULUS AND EXPECTED CHAINS
"$python" checks/scan_shift.py prepare --chains "$chains" --netlist "$netlist" --out "$work"

# SIMULATION
"$iverilog" -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
    checks/scan_shift_tb.sv "$netlist" "$work/cells.v" tb/models/*.v
status=0
timeout "$limit" "$vvp" -n "$work/shift.vvp" +cycles="$(cat "$work/cycles")" \
    +stimulus="$work/stimulus.mem" +trace="$work/trace.txt" > "$work/simulation.log" 2>&1 || status=$?
[[ $status -eq 124 ]] && fail "simulation ran past ${limit} s"
[[ $status -eq 0 ]] || fail "simulation exited with $status, see $work/simulation.log"
grep -q '^scan_shift_tb: done' "$work/simulation.log" || fail "simulation did not finish, see $work/simulation.log"

# COMPARE
"$python" checks/scan_shift.py compare --expected "$work/expected.json" --trace "$work/trace.txt" \
    > "$work/result.txt" || status=$?
cat "$work/result.txt"
exit $status
