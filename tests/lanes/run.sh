#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/model/lanes
simulate=${SIMULATE:-$root/tools/hooks/simulate.sh}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ ! -x "$simulate" ]; then
    echo "run.sh: no simulator hook at $simulate" >&2
    exit 2
fi

# FILE LIST
mkdir -p "$build"
{
    echo "+define+FUNCTIONAL"
    echo "$root/rtl/hts_pkg.sv"
    for file in "$root"/rtl/hts_*.sv; do
        case $(basename "$file") in
            hts_pkg.sv | hts_top_*) ;;
            *) echo "$file" ;;
        esac
    done
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$root/tests/lanes/hts_ink_lanes_tb.sv"
} > "$build/files.f"

# LANE COUNTS
failed=0
for lanes in 2 3 4; do
    out=$build/$lanes
    python3 "$root/tests/cases/generate.py" --lanes "$lanes" --out "$out" > /dev/null
    log=$out/sim.log
    if "$simulate" "$build/files.f" hts_ink_lanes_tb "$seed" "LANES=$lanes" "+vectors=$out/lanes.hex" > "$log" 2>&1 \
        && grep -q "^PASS lanes $lanes:" "$log"; then
        grep "^PASS lanes" "$log"
    else
        echo "FAIL lanes $lanes, log in $log"
        grep -A "$lanes" "^FIRST MISMATCH" "$log" || tail -n 5 "$log"
        failed=1
    fi
done
exit $failed
