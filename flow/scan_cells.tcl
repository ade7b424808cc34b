# ===========================================================================
# scan_cells.tcl   Scan twins of the kit's flip-flops
# ===========================================================================

# A rising-edge DFFHQN becomes SDFH and a falling-edge DFFLQN becomes SDFL,
# of the same drive and threshold. Other cells have no twin.
proc scan_twin {master_name} {
    if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} twin]} {
        return $twin
    }
    if {[regsub {^DFFLQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFL\1} twin]} {
        return $twin
    }
    return ""
}
