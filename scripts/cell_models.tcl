set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {L SL R} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        yosys read_liberty -ignore_miss_func [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
    }
}

# Liberty gives the clock gates no output function, so the reader leaves them out. They and the
# reset flop come from the models that the RTL simulation uses.
yosys delete DFFASRHQN*

yosys write_verilog -noattr $::env(MODEL_FILE)
