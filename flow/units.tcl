# Design units by instance name: the first level of the hierarchy, with channels as u_ch_N
proc unit_of {name} {
    set top [lindex [split $name /] 0]
    if {[regexp {^u_ch_(\d+)$} $top -> index] || [regexp {^g_ch\\?\[(\d+)\\?\]\.u_ch$} $top -> index]} {
        return u_ch_$index
    }
    return $top
}
