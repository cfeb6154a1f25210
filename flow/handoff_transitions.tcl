set corner $::env(MODEL_CORNER)
source flow/final_paths.tcl
source flow/handoff_libraries.tcl
read_db $final_dir/final.odb
read_spef $final_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

# The model's arcs and constraints take one input transition a pin. They are
# written at the transition that func.sdc's driving cell gives at each input,
# so that a chip driving the pins the same way times them as flat timing does.
set name [final_path HANDOFF_NAME pasodoble_feq]_[string tolower $corner]
set out [open $handoff/${name}_transitions.sdc w]
puts $out "# written by flow/handoff_transitions.tcl: the input transitions of the $name model"
puts $out "set_units -time ps"
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  foreach edge {rise fall} {
    set slew [get_property [get_ports $port] slew_max_$edge]
    puts $out [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge $slew $port]
  }
}
close $out
