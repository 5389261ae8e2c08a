#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/pinyon_sched/eco/eco.v}
chains=${2:-build/pinyon_sched/scan/chains.txt}
work=${SCAN_SHIFT_WORK:-build/scan_shift}
mkdir -p "$work"

for file in "$netlist" "$chains"; do
    if [ ! -s "$file" ]; then
        echo "scan_shift: $file is missing"
        echo FAIL
        exit 1
    fi
done

# Cell models from the kit's typical Liberty. Yosys leaves out the clock gate, whose model is kept here.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -f "$work"/*.lib
for group in AO_%VT_TT_nldm_211120 INVBUF_%VT_TT_nldm_220122 OA_%VT_TT_nldm_211120 SEQ_%VT_TT_nldm_220123 \
    SIMPLE_%VT_TT_nldm_211120; do
    for vt in L R SL; do
        name=asap7sc7p5t_${group/\%/$vt}.lib
        if [ -f "$libraries/$name.gz" ]; then
            gzip -dc "$libraries/$name.gz" > "$work/$name"
        else
            cp "$libraries/$name" "$work/$name"
        fi
    done
done
yosys -q -p "read_liberty -ignore_miss_func $work/*.lib; write_verilog -noattr $work/cells.v"

# The scan_shift constraints drop the hold checks on the functional D inputs of these crossing registers, on the
# ground that SE is 1 at every shift edge. The simulation checks SE at every scan cell; here each register of
# every group must be found in the netlist and be a scan cell, so that the simulation's check covers it.
for pattern in u_go_request_sync.first_stage u_load_ack_sync.first_stage u_config_sync.go_target_lo \
    'u_config_sync.cfg0\[' u_go_ack_sync.first_stage u_load_request_sync.first_stage u_status_sync.first_stage; do
    cells=$(grep -E "^ *[A-Za-z0-9_]+ +\\\\[^ ]*${pattern}" "$netlist" | awk '$1 !~ /^(wire|input|output)$/ {print $1}' || true)
    if [ -z "$cells" ]; then
        echo "scan_shift: no register matching $pattern in $netlist"
        echo FAIL
        exit 1
    fi
    others=$(grep -v '^SDFH' <<< "$cells" || true)
    if [ -n "$others" ]; then
        echo "scan_shift: registers matching $pattern that are not scan cells: $(sort -u <<< "$others" | tr '\n' ' ')"
        echo FAIL
        exit 1
    fi
    echo "scan_shift: $(wc -l <<< "$cells") scan cells match $pattern"
done

# one plusarg for each chain's length
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$chains")
if [ "$(wc -w <<< "$lengths")" -ne 16 ]; then
    echo "scan_shift: $chains describes $(wc -w <<< "$lengths") chains, not 16"
    echo FAIL
    exit 1
fi

verilator --binary --timing -j "${SCAN_SHIFT_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" tests/scan_shift/clock_gate_cells.v tb/sram/fakeregfile_64x64.sv tb/sram/fakeregfile_128x64.sv \
    "$netlist" tests/scan_shift/scan_shift_tb.sv > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; echo FAIL; exit 1; }

if ! "$work/obj/scan_shift" +verilator+rand+reset+2 $lengths | tee "$work/run.log"; then
    echo FAIL
    exit 1
fi
grep -q '^PASS' "$work/run.log" || { echo FAIL; exit 1; }
