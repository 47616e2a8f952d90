set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# PLACEMENT VIEW
save_image -resolution 0.25 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions true} \
    $::env(IMAGE_FILE)

# DENSITY VIEW
save_image -resolution 0.25 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    [file rootname $::env(IMAGE_FILE)]_density.png

# ROUTED VIEW
if {[info exists ::env(ROUTED_IMAGE_FILE)]} {
    save_image -resolution 0.25 \
        -display_option {Nets/* true} \
        -display_option {Instances/Physical/* false} \
        -display_option {{Heat Maps/Placement Density} false} \
        $::env(ROUTED_IMAGE_FILE)
}
