#!/bin/sh
netlist=$1
work=$2
log=$3
shift 3

PYTHON=${PYTHON:-python3}
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
XSIM_TIMEOUT=${XSIM_TIMEOUT:-1800}
here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)
cells=$(dirname "$work")/cells.v
models="$root/tb/models/fakeram_256x64.sv $root/tb/models/fakeram7_256x34.sv"

# A check that cannot run exits with 2, so that a selftest can tell it from a failed check
cannot_run() {
    echo "XSIM FAIL: $1"
    exit 2
}

# TOOLS AND INPUTS
for tool in iverilog vvp timeout "$PYTHON"; do
    command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
test -s "$netlist" || cannot_run "no netlist at $netlist"
for model in $models; do
    test -s "$model" || cannot_run "no macro model at $model"
done
mkdir -p "$work" || cannot_run "cannot create $work"

# CELL MODELS
if [ ! -s "$cells" ] || [ "$here/cells.py" -nt "$cells" ]; then
    "$PYTHON" "$here/cells.py" "$PLATFORM_DIR/verilog/stdcell" "$cells" || cannot_run "cell models not built"
fi

# COMPILE
sim=$work/sim.vvp
if [ ! -s "$sim" ] || [ -n "$(find "$netlist" "$cells" "$here/xsim_tb.sv" $models -newer "$sim" 2> /dev/null)" ]; then
    rm -f "$sim"
    echo "compiling $netlist"
    timeout "$XSIM_TIMEOUT" iverilog -g2012 -s xsim_tb -o "$sim" \
        "$here/xsim_tb.sv" "$cells" $models "$netlist" > "$work/compile.log" 2>&1
    status=$?
    grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | head -20
    [ $status -eq 0 ] && [ -s "$sim" ] || cannot_run "compile failed (status $status), see $work/compile.log"
fi

# RUN
start=$(date +%s)
timeout "$XSIM_TIMEOUT" vvp -n "$sim" "$@" > "$work/$log.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^XSIM' "$work/$log.log"
echo "XSIM run time ${seconds} s, log in $work/$log.log"

[ $status -eq 124 ] && cannot_run "time-out after $XSIM_TIMEOUT s"
if [ $status -eq 0 ] && grep -q '^XSIM PASS$' "$work/$log.log"; then
    exit 0
fi
grep -q '^XSIM FAIL$' "$work/$log.log" || cannot_run "the simulation ended without a result (status $status)"
exit 1
