# Synthesis of malvern_dvc with its module hierarchy kept
yosys -import
package require json
set start [clock seconds]

set out $::env(BUILD_DIR)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Kit cells and SRAMs as black boxes
set stdcell_lib $::env(STDCELL_LIB_SLOW)
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
foreach lib $::env(SRAM_LIBS_SLOW) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The design's defines, the channel count among them
set define_args {}
if {[dict exists $design defines]} {
    dict for {name value} [dict get $design defines] { lappend define_args -D$name=$value }
}

# Yosys's own frontend: read_slang refuses an assertion in a block with an asynchronous reset
set include_args {}
foreach dir [dict get $design inc] { lappend include_args -I$dir }
read_verilog -sv -defer {*}$define_args {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# Generic synthesis, no flattening
synth -top $top -run :fine
chformal -remove
set adder_args {}
if {$::env(ADDER_MAP) ne ""} { set adder_args [list -extra-map +/choices/$::env(ADDER_MAP).v] }
set generic_abc_args {}
if {!$::env(SYNTH_GENERIC_ABC)} { set generic_abc_args -noabc }
synth -top $top -run fine:check {*}$adder_args {*}$generic_abc_args
opt -purge

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# Technology mapping
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle

set abc_args [list -liberty $stdcell_lib {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS)]
if {$::env(ABC_SCRIPT) ne "default"} {
    lappend abc_args -script $::env(FLOW_DIR)/abc_$::env(ABC_SCRIPT).script
}
abc {*}$abc_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Counts on a flat copy
tee -q -o $reports/synth_stat.txt stat -liberty $stdcell_lib -top $top
flatten
tee -q -o $reports/synth_stat.json stat -json -liberty $stdcell_lib
set handle [open $reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set totals [dict get $stat modules \\$top]
set cells [dict get $totals num_cells]
set area [dict get $totals area]

tee -q -o $reports/synth_buffers.json stat -json -liberty $stdcell_lib t:sg13g2_buf_*
set handle [open $reports/synth_buffers.json]
set buffers [dict get [json::json2dict [read $handle]] modules \\$top]
close $handle

set figures [dict create synth_s [expr {[clock seconds] - $start}] abc_script $::env(ABC_SCRIPT) \
    synth_cells $cells synth_cells_without_buffers [expr {$cells - [dict get $buffers num_cells]}] \
    synth_cell_area_um2 [format %.1f $area] synth_area_without_buffers_um2 [format %.1f [expr {$area - [dict get $buffers area]}]]]
dict for {key value} $figures { puts [format "%-32s %s" $key $value] }
source $::env(FLOW_DIR)/metrics.tcl
write_metrics synth $figures
