# Parasitics of a level's final database for the hand-off views

source $::env(LDEC_ROOT)/flow/$::env(HANDOFF_LEVEL)/setup.tcl

read_kit
read_db $::env(HANDOFF_DB)
apply_wire_rc

# The kit's extraction rules hold a single corner, so the one SPEF serves
# SS, TT and FF alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)

# read back
# A net whose wire the file covers only in part would be timed short at
# the chip level, so such a net stops the run. Drivers with no load have
# no wire and are only counted.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "handoff: no annotation report for $::env(HANDOFF_SPEF)"
}
if {$partial > 0} {
    error "handoff: $partial drivers partly annotated by $::env(HANDOFF_SPEF)"
}
