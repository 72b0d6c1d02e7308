# One level's newest layout for flat timing: its netlist without fill,
# decap and taps, and its parasitics at SS and FF

set platform $::env(PLATFORM_DIR)
set out $::env(MEASURE_OUT)
source [file dirname [info script]]/measure_kit.tcl

# Each candidate is a database, optionally with the extracted parasitics
# that belong to it (CORNER in the name stands for SS and FF). The newest
# database wins, and an earlier candidate wins a tie. Parasitics older than
# their database belong to an earlier run, so that candidate is passed over.
# A sign-off run may hold either level, so a database whose DEF beside it
# names another design is left out.
proc design_of {database} {
    set def [file rootname $database].def
    if {![file readable $def]} {
        return ""
    }
    set file [open $def]
    set design ""
    while {[gets $file line] >= 0} {
        if {[regexp {^DESIGN\s+(\S+)} $line -> design]} {
            break
        }
    }
    close $file
    return $design
}

set chosen {}
set newest -1
foreach candidate $::env(MEASURE_CANDIDATES) {
    lassign [split $candidate =] stage database parasitics
    if {![file exists $database]} continue
    set design [design_of $database]
    if {$design ne "" && $design ne $::env(MEASURE_DESIGN)} continue
    set current 1
    foreach corner {SS FF} {
        set file [string map [list CORNER $corner] $parasitics]
        if {$current && $parasitics ne "" && (![file exists $file] || [file mtime $file] < [file mtime $database])} {
            puts "note: $database passed over, since $file is missing or older"
            set current 0
        }
    }
    if {!$current} continue
    if {[file mtime $database] > $newest} {
        set newest [file mtime $database]
        set chosen [list $stage $database $parasitics]
    }
}
if {$chosen eq ""} {
    error "no database among: $::env(MEASURE_CANDIDATES)"
}
lassign $chosen stage database parasitics

# The liberty sets the units in which the wire values below are read. A
# sign-off run's database is written by another program version, so its
# DEF is read instead, with the slice's abstract at the top.
measure_liberty $platform SS
if {[file extension $database] eq ".def"} {
    measure_lefs $platform
    foreach lef $::env(MEASURE_LEFS) {
        read_lef -library $lef
    }
    read_def $database
} else {
    read_db $database
}
file mkdir $out
foreach file {data.tcl netlist.v SS.spef FF.spef} {
    file delete $out/$file
}

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v

if {$parasitics ne ""} {
    foreach corner {SS FF} {
        file copy [string map [list CORNER $corner] $parasitics] $out/$corner.spef
    }
    set origin "extracted, read from [string map {CORNER *} $parasitics]"
} else {
    source $platform/setRC.tcl
    if {$::env(MEASURE_SIGNAL_LAYERS) ne ""} {
        set_wire_rc -signal -layers $::env(MEASURE_SIGNAL_LAYERS)
    }
    if {$::env(MEASURE_CLOCK_LAYERS) ne ""} {
        set_wire_rc -clock -layers $::env(MEASURE_CLOCK_LAYERS)
    }

    # A routed database is extracted from its wires, any other is
    # estimated from where the cells stand, with the level's own wire
    # values.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/SS.spef
        set origin "extracted by the layout tool from the routed database"
    } else {
        estimate_parasitics -placement -spef_file $out/SS.spef
        set origin "estimated from the placement"
    }
    file link -symbolic $out/FF.spef SS.spef
}

set file [open $out/data.tcl w]
puts $file [list set stage $stage]
puts $file [list set database [file normalize $database]]
puts $file [list set parasitics $origin]
close $file
puts "$stage database $database, parasitics $origin"
