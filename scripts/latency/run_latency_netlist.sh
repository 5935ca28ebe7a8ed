#!/bin/bash
set -u

mode=${1:-clean}
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/latency
top=${LATENCY_TOP_NETLIST:-build/slough_nrx/6_final.v}
head=${LATENCY_HEAD_NETLIST:-build/nrx_head/6_final.v}
lane=${LATENCY_LANE_NETLIST:-build/nrx_lane/6_final.v}
top_rtl=${LATENCY_TOP_RTL:-no}
work=${LATENCY_WORK:-build/latency_netlist}
read_limit=${LATENCY_READ_LIMIT:-8}
halo_limit=${LATENCY_HALO_LIMIT:-5}
broadcast_limit=${LATENCY_BROADCAST_LIMIT:-0}
limit=${LATENCY_TIMEOUT:-3600}
jobs=${LATENCY_JOBS:-2}
verilator=${VERILATOR:-verilator}
python=${PYTHON:-python3}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The body is one function, read whole before it runs, so that an edit to this file during
# a long run cannot derail it.
main() {
    fail() {
        echo "LATENCY FAIL $*"
        exit 1
    }

    cd "$root" || exit 1
    mkdir -p "$work"
    work=$(cd "$work" && pwd)

    # INPUTS
    for netlist in "$head" "$lane"; do
        [ -s "$netlist" ] || fail "no netlist $netlist"
    done
    case $top_rtl in
        yes)
            top_sources=(rtl/common/*.v rtl/top/*.v)
            echo "top: RTL from rtl/top (LATENCY_TOP_RTL=yes), partitions: $head $lane"
            ;;
        no)
            [ -s "$top" ] || fail "no top netlist $top (LATENCY_TOP_RTL=yes takes the top from the RTL)"
            grep -Eq '^\s*module\s+(nrx_lane|nrx_head)\b' "$top" \
                && fail "the top netlist $top defines a partition module itself"
            grep -Eq '^\s*module\s+slough_nrx\b' "$top" || fail "$top does not define slough_nrx"
            top_sources=("$top")
            echo "top: netlist $top, partitions: $head $lane"
            ;;
        *)
            fail "LATENCY_TOP_RTL must be yes or no, not $top_rtl"
            ;;
    esac
    grep -Eq '^\s*module\s+nrx_head\b' "$head" || fail "$head does not define nrx_head"

    # CELL MODELS
    # The kit's models renamed to the thresholds of the netlists, written at run time
    cells=$work/cells.v
    $python $scripts/cell_models.py --stdcell "$stdcell" --out "$cells" || fail "cell models not written"

    # SRAM PINS IN THE LANE NETLIST
    $python $scripts/sram_pins.py --out "$work/nrx_latency_pins.svh" "$lane" > "$work/pins.log" 2>&1 \
        || { cat "$work/pins.log"; fail "SRAM instances not found in $lane"; }
    cat "$work/pins.log"

    # Compile one bench into WORK/NAME unless its sources and options are those of the last build.
    compile() {
        local name=$1
        shift
        local sources=("$cells" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$@" "$head" "$lane"
            tb/nrx_tb.sv tests/latency/nrx_latency_tb.sv)
        local options=(--binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style
            -Wno-SPECIFYIGN -Wno-MODDUP +define+NRX_NETLIST_PINS +incdir+"$work" --top-module nrx_latency_tb)
        local stamp
        stamp=$( (echo "${options[*]}"; cat "${sources[@]}" "$work/nrx_latency_pins.svh") | md5sum | cut -d' ' -f1)
        if [ -x "$work/$name/obj/latency_sim" ] && [ "$(cat "$work/$name/stamp" 2> /dev/null)" = "$stamp" ]; then
            echo "compile $name: sources unchanged, build kept"
            return 0
        fi
        rm -rf "$work/$name"
        mkdir -p "$work/$name"
        local started=$SECONDS
        $verilator "${options[@]}" -Mdir "$work/$name/obj" -o latency_sim -j "$jobs" "${sources[@]}" \
            > "$work/$name/build.log" 2>&1
        local status=$?
        echo "compile $name: $((SECONDS - started)) s wall, status $status"
        [ $status -eq 0 ] && [ -x "$work/$name/obj/latency_sim" ] \
            || { tail -20 "$work/$name/build.log"; fail "bench does not compile, see $work/$name/build.log"; }
        echo "$stamp" > "$work/$name/stamp"
    }

    # Run the stalls test of a compiled bench into WORK/NAME/RUN.log and check its figures.
    simulate() {
        local name=$1
        local run=$2
        local started=$SECONDS
        # The bench's first error would stop the run before the figures are printed.
        timeout "$limit" "$work/$name/obj/latency_sim" +verilator+rand+reset+2 +verilator+error+limit+100 \
            +test=stalls +period_ns=0.8889 \
            +read_limit="$read_limit" +halo_limit="$halo_limit" > "$work/$name/$run.log" 2>&1
        local status=$?
        echo "$(cat "$work/$name/stamp") $read_limit $halo_limit $broadcast_limit" > "$work/$name/$run.stamp"
        echo "run $name/$run: $((SECONDS - started)) s wall, status $status"
        $python $scripts/check_figures.py --status $status --read-limit "$read_limit" --halo-limit "$halo_limit" \
            --broadcast-limit "$broadcast_limit" "$work/$name/$run.log" > "$work/$name/$run.check" 2>&1
        local verdict=$?
        cat "$work/$name/$run.check"
        return $verdict
    }

    case $mode in
        clean)
            compile clean "${top_sources[@]}"
            simulate clean stalls
            ;;

        # Three faults, each of which must be caught: a top copy in which lane 3 takes the broadcast
        # word from the head directly, a tighter read limit and a log that lacks a figure. The last
        # two are checked on the log of the clean run, which is run first unless its log is current.
        fault)
            caught=0

            echo "FAULT broadcast station bypassed for lane 3"
            faulty_top=$work/slough_nrx_bypass.v
            if [ "$top_rtl" = yes ]; then
                $python $scripts/plant_bypass.py rtl/top/slough_nrx.v "$faulty_top" || fail "fault not planted"
                bypass_sources=()
                for source in rtl/common/*.v rtl/top/*.v; do
                    [ "$source" = rtl/top/slough_nrx.v ] || bypass_sources+=("$source")
                done
                bypass_sources+=("$faulty_top")
            else
                $python $scripts/plant_bypass.py "$top" "$faulty_top" || fail "fault not planted"
                bypass_sources=("$faulty_top")
            fi
            compile bypass "${bypass_sources[@]}"
            if ! simulate bypass stalls && grep -q "^LATENCY FAIL broadcast_mismatch_cycles [1-9][0-9]* over its limit" \
                "$work/bypass/stalls.check"; then
                echo "FAULT CAUGHT broadcast bypass"
                caught=$((caught + 1))
            else
                echo "FAULT MISSED broadcast bypass"
            fi

            compile clean "${top_sources[@]}"
            if [ -s "$work/clean/stalls.log" ] && [ "$(cat "$work/clean/stalls.stamp" 2> /dev/null)" = \
                "$(cat "$work/clean/stamp") $read_limit $halo_limit $broadcast_limit" ]; then
                echo "clean run: log of the current build kept"
                cat "$work/clean/stalls.check"
            else
                simulate clean stalls
            fi
            grep -q "^LATENCY PASS" "$work/clean/stalls.check" || fail "the clean run does not pass, so no limit fault is tried"

            echo "FAULT read limit 5 cycles"
            mkdir -p "$work/tight"
            if ! $python $scripts/check_figures.py --read-limit 5 "$work/clean/stalls.log" > "$work/tight/check.log" \
                && grep -q "^LATENCY FAIL head_read_cycles [0-9]* over its limit 5" "$work/tight/check.log"; then
                grep "^LATENCY FAIL" "$work/tight/check.log"
                echo "FAULT CAUGHT read limit"
                caught=$((caught + 1))
            else
                cat "$work/tight/check.log"
                echo "FAULT MISSED read limit"
            fi

            echo "FAULT halo figure removed from the log"
            mkdir -p "$work/missing"
            grep -v '^FIGURE halo_write_cycles' "$work/clean/stalls.log" > "$work/missing/stalls.log"
            if ! $python $scripts/check_figures.py "$work/missing/stalls.log" > "$work/missing/check.log" \
                && grep -q "^LATENCY FAIL figure halo_write_cycles missing" "$work/missing/check.log"; then
                grep "^LATENCY FAIL" "$work/missing/check.log"
                echo "FAULT CAUGHT missing figure"
                caught=$((caught + 1))
            else
                cat "$work/missing/check.log"
                echo "FAULT MISSED missing figure"
            fi

            [ $caught -eq 3 ] || fail "$((3 - caught)) of 3 faults missed"
            echo "LATENCY FAULTS CAUGHT 3 of 3"
            ;;

        *)
            fail "unknown mode $mode"
            ;;
    esac
}

main; exit $?
