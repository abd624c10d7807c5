# Branch of a clock net: the clock gate above it, or the port at its root (gated() collects the gates)
array set branch_of {}
array set gated {}
proc clock_branch {net} {
    global branch_of gated
    set path {}
    set branch ""
    for {set depth 0} {$depth < 64 && $branch eq ""} {incr depth} {
        if {[info exists branch_of([$net getId])]} { set branch $branch_of([$net getId]); break }
        lappend path [$net getId]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set branch [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven"}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set branch [$inst getName]
            if {[regexp {g_ch\\?\[(\d+)\\?\]} $branch -> index]} { set branch "g_ch\[$index\]" }
            set gated($branch) 1
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { set branch "$master [$inst getName]"; break }
        set net [$input getNet]
    }
    if {$branch eq ""} { set branch "too deep" }
    foreach id $path { set branch_of($id) $branch }
    return $branch
}
