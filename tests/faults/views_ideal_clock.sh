#!/usr/bin/env bash
# ======================================================================
# views_ideal_clock.sh  Partition views written without the clock tree
# ======================================================================
# Writes the partition's views from its placed database with the clock
# left ideal, as if the top were built before the partition's tree, and
# runs the view check that the top's clock tree stage starts with. The
# check must fail, and this script exits with its status. A failure to
# write the views exits with status 2.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/views_ideal_fault}
database=${PART_DB:-$root/build/sdf_part/results/asap7/sdf_part/base/3_place.odb}
cores=${NUM_CORES:-2}

test -f "$database" || { echo "views_ideal_clock: no partition database $database" >&2; exit 2; }
rm -rf "$work"
make -C "$root" --no-print-directory TOP_WORK="$work" TOP_PART_DB="$database" TOP_PART_SPEF= \
    TOP_PART_TREE=0 TOP_CORES="$cores" top-views > "$work.log" 2>&1 \
    || { echo "views_ideal_clock: views not written, log $work.log" >&2; exit 2; }

tclsh "$root/flow/sdf_top/view_check.tcl" "$work/part_views/sdf_part_slow.lib" "$work/part_views/sdf_part_fast.lib"
