# Kit views and corners, read by every OpenROAD stage
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}

# Slow and fast in every stage; the ECO stage adds typical, as sign-off judges all three
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(KIT_CORNERS)] && $::env(KIT_CORNERS) ne ""} { set corners $::env(KIT_CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] stdcell sram
    read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$sram.lib
    }
}

set_thread_count $::env(THREADS)
