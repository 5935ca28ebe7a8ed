#!/bin/bash
set -u

level=$1
mode=${2:-clean}
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/scan_shift
database=${SCAN_DB:-$root/build/$level/5_3_detail.odb}

fail() {
    echo "SCAN FAIL $level $*"
    exit 1
}

case $mode in
    clean | fault) ;;
    *) fail "unknown mode $mode" ;;
esac
work=$root/build/own_sims/scan_shift/$level/$mode
mkdir -p "$work"
cd "$root" || exit 1

# NETLIST
[ -f "$database" ] || fail "no placed database $database"
netlist=$work/$level.v
SCAN_DB=$database SCAN_NETLIST=$netlist openroad -exit -no_init -threads 1 $scripts/write_netlist.tcl \
    > "$work/write_netlist.log" 2>&1 || fail "netlist not written, see $work/write_netlist.log"
[ -s "$netlist" ] || fail "empty netlist $netlist"

# PARTITIONS
# The top's netlist holds the partitions as blocks. Their final netlists are linked in, so the
# top's chains 4 to 23 are shifted through every partition flop. That flat run takes about half
# an hour, hence its longer limit.
partitions=()
limit=${SCAN_TIMEOUT:-900}
if [ "$level" = slough_nrx ]; then
    partitions=(nrx_head="${SCAN_HEAD_NETLIST:-$root/build/nrx_head/6_final.v}"
        nrx_lane="${SCAN_LANE_NETLIST:-$root/build/nrx_lane/6_final.v}")
    limit=${SCAN_TIMEOUT:-3600}
fi
links=()
for partition in "${partitions[@]}"; do
    module=${partition%%=*}
    file=${partition#*=}
    [ -s "$file" ] || fail "no $module netlist $file"
    grep -Eq "^\s*module\s+$module\b" "$file" || fail "$file does not define $module"
    echo "partition $module: $file"
    links+=(--partition "$partition")
done
link_netlists=("${partitions[@]#*=}")

# A copy of the netlist with one chain link moved
if [ "$mode" = fault ]; then
    python3 $scripts/plant_fault.py "$netlist" "$work/${level}_fault.v" || fail "fault not planted"
    netlist=$work/${level}_fault.v
fi

# CELL MODELS
# Written for exactly the cells of this netlist, from the kit's Liberty functions.
python3 $scripts/make_cells.py --out "$work/cells.v" "$netlist" "${link_netlists[@]}" > "$work/make_cells.log" 2>&1 \
    || fail "no cell models, see $work/make_cells.log"

# CHAINS IN THE NETLIST
rm -f "$work/chains.args"
python3 $scripts/scan_chains.py --level "$level" --plusargs "$work/chains.args" "${links[@]}" "$netlist" \
    > "$work/trace.log"
structure=$?
cat "$work/trace.log"
chains=$(sed -n 's/^+chains=//p' "$work/chains.args" 2> /dev/null)
[ -n "$chains" ] || fail "chains not traced, see $work/trace.log"

# SHIFT SIMULATION
iverilog -g2012 -DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -s nrx_scan_tb -o "$work/sim.vvp" "$work/cells.v" \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$netlist" "${link_netlists[@]}" $scripts/nrx_scan_tb.v \
    > "$work/compile.log" 2>&1 || fail "bench does not compile, see $work/compile.log"
started=$SECONDS
timeout "$limit" vvp -n "$work/sim.vvp" $(cat "$work/chains.args") > "$work/sim.log" 2>&1
simulation=$?
grep -v '\$finish called' "$work/sim.log"
echo "simulation $level: $((SECONDS - started)) s wall"
[ $simulation -ne 124 ] || echo "SCAN FAIL $level simulation timed out after $limit s"

if [ "$mode" = fault ]; then
    if [ $simulation -ne 0 ] && grep -q "^SCAN FAIL $level wrong samples" "$work/sim.log"; then
        echo "FAULT CAUGHT $level"
        exit 0
    fi
    echo "FAULT MISSED $level"
    exit 1
fi

[ $structure -eq 0 ] && [ $simulation -eq 0 ] && grep -q "^SCAN PASS $level " "$work/sim.log"
