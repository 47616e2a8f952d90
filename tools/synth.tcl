lassign $argv file_list sdc_file out_dir threads sdc_helper_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeram7_256x256 fakeregfile_64x64}

set_thread_count $threads

# LIBRARIES
# Slow corner only. LVT comes first and sets the units, SLVT is there for the late paths,
# and RVT only for the clock gate, reset flop and port driver cells that the RTL and SDC name.
foreach flavour {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef -library $lef_dir/$macro.lef
}

# CELL CHOICE
# Flops map to DFFHQN, whose scan twin SDFH the layout swaps in after the floorplan.
# Latches, low-phase flops and DFFHQx4 have none. Clock gates and reset flops come from the RTL only.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHLx* DLLx*
    SDF* ICG* DFFASRHQN*
    *_ASAP7_75t_R
}

# SOURCES
set root [file dirname [file normalize $file_list]]/..
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[string match "+incdir+*" $line]} {
        read_rtl -include [file join $root [string range $line 8 end]]
        continue
    }
    lappend sources [file join $root $line]
}
close $list_file
read_rtl -top carmel_lmm {*}$sources

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all

read_sdc -read_dir $sdc_helper_dir $sdc_file

# Clock gates stay as the RTL places them, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/carmel_lmm.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# FLAVOUR COUNT
set total 0
array set flavours {L 0 SL 0 R 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} continue
    incr flavours($flavour)
    incr total
}
set flavour_file [open $out_dir/flavours.txt w]
puts $flavour_file "cells $total"
foreach flavour {L SL R} {
    puts $flavour_file [format "%-3s %7d %5.1f%%" $flavour $flavours($flavour) [expr {100.0 * $flavours($flavour) / max($total, 1)}]]
}
close $flavour_file
