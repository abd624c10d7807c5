# Kit views and corners, read by every OpenROAD stage
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

set_thread_count $::env(THREADS)
