source [file dirname [info script]]/setup.tcl

# Parasitics of the routed lane for the hand-off, with the kit's one set of
# RC rules, which serves both corners.
foreach lib [concat $corner_libs(slow) $lib_dir/$bank_master.lib] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
extract_parasitics -ext_model_file $rcx_rules
file mkdir $view_dir
write_spef $view_dir/$design.spef
