# ============================================================================
# prx_names.tcl : inner pin and net lookup for both levels
# ============================================================================

# Inner objects are written with "/" between levels. Yosys joins the levels of
# a flattened netlist with "." instead, so each name is tried both ways. A
# name that matches in neither form stops the SDC.

proc prx_pins {names} {
    set pins {}
    foreach name $names {
        set flat "[string map {/ .} [file dirname $name]]/[file tail $name]"
        set found [get_pins -quiet $name]
        if {![llength $found]} { set found [get_pins -quiet $flat] }
        if {![llength $found]} { error "no pin $name (or $flat) in the netlist" }
        lappend pins {*}$found
    }
    return $pins
}

# The SE pins of the scan flip-flops and clock gates. These are the loads of
# the retimed scan enables, and their polarity does not depend on how synthesis
# mapped the enable registers. A netlist from before scan insertion holds the
# clock gates alone.
proc prx_scan_enables {} {
    return [get_pins -quiet -hierarchical */SE]
}

# The SE pins of the scan flip-flops alone. OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so shift leaves the gates' SE
# pins free and the registers behind them are timed as on silicon.
proc prx_scan_flop_enables {} {
    set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
    if {![llength $flops]} { return {} }
    return [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SE"]
}
