#!/usr/bin/env bash
# ======================================================================
# views_ideal_clock.sh  Deliberate test bug: views without the clock tree
# ======================================================================
# Writes the partition's Liberty views from its placed database with the
# clock left ideal, as if the top were built before the partition's tree,
# and copies them over the top's views. The view check that the top's
# clock tree stage starts with must then fail on their insertion delay.
# WORK names the scratch folder, PART_DB the database and VIEWS the
# folder whose views are replaced. A failure to write the views exits
# with status 2 before anything is copied.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${WORK:-$root/build/views_ideal_fault}")
database=$(realpath -ms "${PART_DB:-$root/build/sdf_part/results/asap7/sdf_part/base/3_place.odb}")
views=$(realpath -ms "${VIEWS:-$root/build/sdf_top/part_views}")
cores=${NUM_CORES:-2}

test -f "$database" || { echo "views_ideal_clock: no partition database $database" >&2; exit 2; }
test -d "$views" || { echo "views_ideal_clock: no view folder $views" >&2; exit 2; }
rm -rf "$work"
mkdir -p "$(dirname "$work")"
make -C "$root" --no-print-directory TOP_WORK="$work" TOP_PART_DB="$database" TOP_PART_SPEF= \
    TOP_PART_TREE=0 TOP_CORES="$cores" top-views > "$work.log" 2>&1 \
    || { echo "views_ideal_clock: views not written, log $work.log" >&2; exit 2; }

for corner in slow typ fast; do
    cp "$work/part_views/sdf_part_$corner.lib" "$views/sdf_part_$corner.lib" || exit 2
done
echo "views_ideal_clock: views of $database with an ideal clock copied to $views"
