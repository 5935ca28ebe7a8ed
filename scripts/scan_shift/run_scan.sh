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
    clean | fault | enable) ;;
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
# top's chains 4 to 23 are shifted through every partition flop.
# LIMITS
# About five times the simulation's wall time on the final netlists beside make signoff's
# other steps in r36: 81 s for the head (58 s for the lane) and 349 s for the top's 24 chains.
# A run thus ends within half of its limit on a machine half as fast or twice as busy.
partitions=()
limit=${SCAN_TIMEOUT:-400}
if [ "$level" = slough_nrx ]; then
    partitions=(nrx_head="${SCAN_HEAD_NETLIST:-$root/build/nrx_head/6_final.v}"
        nrx_lane="${SCAN_LANE_NETLIST:-$root/build/nrx_lane/6_final.v}")
    limit=${SCAN_TIMEOUT:-1800}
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

# A copy of the netlist with one chain link moved (fault) or one scan flop's SE tied low (enable)
if [ "$mode" != clean ]; then
    kind=$([ "$mode" = fault ] && echo link || echo enable)
    python3 $scripts/plant_fault.py --kind $kind "$netlist" "$work/${level}_fault.v" || fail "fault not planted"
    netlist=$work/${level}_fault.v
fi

# CELL MODELS
# Written for exactly the cells of this netlist, from the kit's Liberty functions. A scan flop
# fails the run at a clock edge with SE other than 1.
python3 $scripts/make_cells.py --scan-enable-check --out "$work/cells.v" "$netlist" "${link_netlists[@]}" \
    > "$work/make_cells.log" 2>&1 || fail "no cell models, see $work/make_cells.log"

# CHAINS IN THE NETLIST
rm -f "$work/chains.args"
python3 $scripts/scan_chains.py --level "$level" --plusargs "$work/chains.args" "${links[@]}" "$netlist" \
    > "$work/trace.log"
structure=$?
cat "$work/trace.log"
chains=$(sed -n 's/^+chains=//p' "$work/chains.args" 2> /dev/null)
[ -n "$chains" ] || fail "chains not traced, see $work/trace.log"

# SHIFT CONE
# The shift simulates the scan flops and the cone of their CLK, SI and SE pins and of scan_out,
# with every D pin open (scan_cone.py says why that cannot change the result). The logic that
# only feeds D pins is most of each netlist. SCAN_CONE=0 simulates the whole netlists instead,
# for comparison.
sim_netlists=("$netlist" "${link_netlists[@]}")
if [ "${SCAN_CONE:-1}" != 0 ]; then
    cone_args=()
    sim_netlists=("$work/${level}_cone.v")
    for partition in "${partitions[@]}"; do
        module=${partition%%=*}
        cone_args+=(--partition "${partition#*=}=$work/${module}_cone.v")
        sim_netlists+=("$work/${module}_cone.v")
    done
    python3 $scripts/scan_cone.py --models "$work/cells.v" --models tb/models/fakeram_256x128.v \
        --models tb/models/fakeram_256x64.v "${cone_args[@]}" "$netlist" "$work/${level}_cone.v" \
        > "$work/cone.log" 2>&1 || fail "no shift cone, see $work/cone.log"
    cat "$work/cone.log"
fi

# SHIFT SIMULATION
iverilog -g2012 -DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -s nrx_scan_tb -o "$work/sim.vvp" "$work/cells.v" \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "${sim_netlists[@]}" $scripts/nrx_scan_tb.v \
    > "$work/compile.log" 2>&1 || fail "bench does not compile, see $work/compile.log"
started=$SECONDS
timeout "$limit" vvp -n "$work/sim.vvp" $(cat "$work/chains.args") > "$work/sim.log" 2>&1
simulation=$?
grep -v '\$finish called' "$work/sim.log"
echo "simulation $level: $((SECONDS - started)) s wall"
[ $simulation -ne 124 ] || echo "SCAN FAIL $level simulation timed out after $limit s"

if [ "$mode" != clean ]; then
    expected="^SCAN FAIL $level wrong samples"
    [ "$mode" = enable ] && expected="^SCAN FAIL scan enable 0 at a clock edge of "
    if [ $simulation -ne 0 ] && [ $simulation -ne 124 ] && grep -q "$expected" "$work/sim.log"; then
        echo "FAULT CAUGHT $level $mode"
        exit 0
    fi
    echo "FAULT MISSED $level $mode"
    exit 1
fi

[ $structure -eq 0 ] && [ $simulation -eq 0 ] && grep -q "^SCAN PASS $level " "$work/sim.log"
