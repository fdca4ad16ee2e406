# ======================================================================
# pre_cts.tcl  Clock wire model and macro clock pins before the tree
# ======================================================================

source $::env(PART_SCRIPTS)/sram_clocks.tcl

# The platform's clock wire estimate is 51 ohm/um, while the tree's
# trunks run on M5 at 19.
set_wire_rc -clock -layer M5

sram_clocks_detach
