# ldec_slice views for the top: abstract and timing model of one corner

source [file dirname [info script]]/setup.tcl

open_stage route
set views $::env(LDEC_VIEWS)
file mkdir $views

# write_timing_model counts the clock port's driver into every arc, so the
# views read the constraints without the set_driving_cell lines.
set source [open $func_sdc]
set view_sdc $views/ldec_slice.views.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

# propagated clocks on extracted wires
set ::clock_tree_built 1
read_sdc $view_sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ldec_slice_$corner.spef
read_spef $views/ldec_slice_$corner.spef

write_timing_model -library_name ldec_slice_$corner $views/ldec_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ldec_slice.lef
}
