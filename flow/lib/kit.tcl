# KIT LOCATION
# The build's copy of the kit leaves out the withdrawn fakeram_256x128; the
# installed platform stands in until that copy exists.
set kit_dir [expr {[info exists ::env(KIT_DIR)] && [file isdirectory $::env(KIT_DIR)] ? $::env(KIT_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
puts "kit: $kit_dir"

# TECHNOLOGY AND CELLS
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set scan_end_buffer BUFx2_ASAP7_75t_L
set scan_end_inverter INVx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set withdrawn_masters {fakeram_256x128}

# Flops without a scan twin, latches and negative-edge flops are barred.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

# LIBERTY BY CORNER
# LVT comes first so that flops and clock buffers default to it.
set lib_dir $kit_dir/lib/NLDM
foreach {corner tag} {slow SS typical TT fast FF} {
  set corner_libs($corner) {}
  foreach vt {LVT SLVT} {
    lappend corner_libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# PARASITICS
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set track_script $kit_dir/openRoad/make_tracks.tcl

# CLOCK TREE
# Clock buffers are LVT. Their wires are estimated with M5's resistance
# (19 ohm/mm), since the platform's clock figure (51 ohm/mm) would size the
# tree for far longer delays than the router gives on M4 and M5.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# OPTIONS OF THE ROUTER
# Settings that the stages keep in the design come as whole commands.
set clock_tree_options {}
set design_settings {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
}
