set corner $::env(MODEL_CORNER)
set handoff build/handoff
source flow/handoff_libraries.tcl
read_db build/flow/final.odb

# the kit has one set of extraction rules, so every corner reads the same SPEF
read_spef build/flow/final.spef

# The model is written from func.sdc without its driving cells, loads and
# derates. A driving cell or a load would be counted into every arc and then
# again by the chip, and write_timing_model leaves derates out in any case.
# The inputs take the transitions that the driving cells give instead.
set ::clock_tree_built 1
read_sdc $handoff/func_model.sdc
source flow/reset_output_paths.sdc
set name pasodoble_feq_[string tolower $corner]
read_sdc $handoff/${name}_transitions.sdc

write_timing_model -library_name $name -cell_name pasodoble_feq $handoff/$name.lib.tmp
set file [open $handoff/$name.lib.tmp]
set body [read $file]
close $file
set file [open $handoff/$name.lib w]
puts $file "/* written by flow/handoff_model.tcl from the final database at $corner, without on-chip"
puts $file "   variation, so the chip applies its own derates to these arcs. Each output has one arc,"
puts $file "   from the late path, so output hold is optimistic by the early to late spread of the"
puts $file "   launching clock and data path, which timing_check/model_[string tolower $corner].log shows."
puts $file "   The inputs are characterized at the transitions of ${name}_transitions.sdc. */"
puts -nonewline $file $body
close $file
file delete $handoff/$name.lib.tmp

# the budgets in func.sdc count from the mean clock arrival at the block's
# registers, which the chip needs beside the model
set arrivals [open $handoff/${name}_clocks.txt w]
foreach clock {core_clk ring_clk} {
  puts $arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $arrivals
