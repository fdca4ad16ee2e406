#!/usr/bin/env bash
# ======================================================================
# reset_x_hreadyout.sh  Reset check on a top without hreadyout reset
# ======================================================================
# Exits with the reset check's own status, which must be 1 here, or with
# 2 when the faulty top cannot be built.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${WORK:-$root/build/reset_x_fault}
cores=${NUM_CORES:-2}
part_netlist=${PART_NETLIST:-$root/build/sdf_part/results/asap7/sdf_part/base/1_2_yosys.v}
part_views=${PART_VIEWS:-$root/build/sdf_top/part_views}
top_netlist=$work/flow/results/asap7/sdf_top/base/1_2_yosys.v

build_failed() {
    echo "reset_x_hreadyout: fault build failed: $1" >&2
    exit 2
}

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------
rm -rf "$work"
mkdir -p "$work/tree"
cp -r "$root/rtl" "$work/tree/" || build_failed "copy of rtl/"
patch -s -d "$work/tree" -p1 < "$root/tests/faults/reset_x_hreadyout.patch" || build_failed "patch"

# ----------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------
# Same configuration as the top's flow, with the patched files in place
# of the repository's own.
files=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(sys.argv[2] + "/" + name for name in files if not name.endswith("/sdf_part.sv")))
' "$root/design.json" "$work/tree") || build_failed "file list"

test -f "$part_views/sdf_part_slow.lib" || build_failed "no partition views in $part_views"
make -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/sdf_top/config.mk" \
    WORK_HOME="$work/flow" \
    PART_VIEWS="$part_views" \
    VERILOG_FILES="$files" \
    NUM_CORES="$cores" \
    "$top_netlist" > "$work/synth.log" 2>&1 || build_failed "synthesis, log $work/synth.log"

# ----------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------
python3 "$root/scripts/reset_x_check.py" --work "$work/check" --jobs "$cores" \
    --level rtl --source-root "$work/tree" \
    --level netlist --top-netlist "$top_netlist" --part-netlist "$part_netlist"
