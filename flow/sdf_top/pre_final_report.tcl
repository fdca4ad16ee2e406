# ======================================================================
# pre_final_report.tcl  Resistance of the power layers M8 and M9
# ======================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis of
# the final report stops on the straps there (PSM-0021). The values are
# those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
