# Technology, cell and register file LEFs of the kit

set kit_lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit_lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit_lef_dir/fakeregfile_128x64.lef
