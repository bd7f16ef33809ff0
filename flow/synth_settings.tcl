# Synthesis settings for tuamotu_ct (ASAP7, slow corner, LVT)

set design_top tuamotu_ct

# Liberty at SS, 0.63 V, 100 C
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]
set macro_cells {fakeram_256x128 fakeram7_256x32}
set clock_gate_cell ICGx1_ASAP7_75t_L

# Cells kept out of mapping
# DFFHQx4 has no scan twin, so flops must land on DFFHQNx1 or x2 for the later swap to SDFH.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
}

# Mapping cells and the load that ABC assumes at module outputs
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# ABC script, with no adder map
# The stock speed script gave 115 ps of ideal-clock slack at the core period,
# against 46 ps for map -D 943 and 8 ps for &nf -D 943, and mapped more
# cells than &nf (40,200 against 37,100).
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

# Design units counted before flattening
set unit_pattern ct_*
