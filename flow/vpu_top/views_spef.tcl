source [file dirname [info script]]/setup.tcl

read_db $build_dir/8_balance.odb
set view_dir $build_dir/views
set view_corners {slow SS typical TT fast FF}
file mkdir $view_dir

# CUT RESISTANCE
# Extracted as the sign-off extracts its corners. The kit's RC script gives
# cut resistances in kilohms, and sourcing it would leave them a thousand
# times too small in the database, so its figures are converted here. V9 has
# no figure and takes that of V8.
set channel [open $rc_script]
set rc_text [read $channel]
close $channel
set cut_ohms {V0 0.0}
foreach {match cut kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  dict set cut_ohms $cut [expr {$kilohms * 1000.0}]
}
if {![dict exists $cut_ohms V8]} {
  fail "no cut resistance of V8 in $rc_script"
}
dict set cut_ohms V9 [dict get $cut_ohms V8]
dict for {cut ohms} $cut_ohms {
  set layer [[ord::get_db_tech] findLayer $cut]
  if {$layer eq "NULL"} {
    continue
  }
  $layer setResistance $ohms
}

# EXTRACTION
# The kit has one set of rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
foreach suffix [dict values $view_corners] {
  write_spef $view_dir/${design}_$suffix.spef
}
