# ======================================================================
# clock_no_tree.tcl  Deliberate test bug: clock tree stage skipped
# ======================================================================
# Writes the placed partition over 4_cts.odb, as if the tree had never
# been built. The clock report must then fail.

set results build/sdf_part/results/asap7/sdf_part/base
read_db $results/3_place.odb
write_db $results/4_cts.odb
puts "clock_no_tree: 3_place.odb written as 4_cts.odb"
