set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES, SLOW CORNER
foreach flavour {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB_FILE)
source $platform_dir/setRC.tcl

# TIMING IN THE FUNCTIONAL MODE
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach group {ck_core ck_link ck_reg} {
    puts "worst setup to $group: [format %.1f [sta::worst_slack_cmd max]]"
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

# CONGESTION
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -allow_congestion
