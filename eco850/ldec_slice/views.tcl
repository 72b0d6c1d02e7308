# ldec_slice views of the 850 MHz revision: abstract and timing model of
# one corner

source $::env(LDEC_ROOT)/flow/ldec_slice/setup.tcl
source $root/eco/lib.tcl

define_corners $corner
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
foreach lib [concat $corner_libs [slvt_libraries $corner]] {
    read_liberty $lib
}
read_db $::env(ECO_DB)
read_slvt_lef
apply_wire_rc

# write_timing_model counts the clock port's driver into every arc, so the
# views read the constraints without the set_driving_cell lines.
set source [open $root/constraints/ldec_slice.func_850.sdc]
set view_sdc $build/ldec_slice.views.sdc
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
write_spef $build/ldec_slice_$corner.spef
read_spef $build/ldec_slice_$corner.spef

write_timing_model -library_name ldec_slice_$corner $build/ldec_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/ldec_slice.lef
}
