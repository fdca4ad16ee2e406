# ======================================================================
# scan_chain_walk.tcl  Scan chain lookup for the scan fault scripts
# ======================================================================

# Scan input that a net feeds, directly or through port and repair buffers
proc first_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [first_scan_input [[$inst findITerm Y] getNet]]
        }
    }
    error "[$net getName] feeds no scan input"
}
