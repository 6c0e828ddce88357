# ============================================================================
# flat_timing.tcl : prx_top timed flat with its four partitions
# ============================================================================

# sta and openroad pass no arguments to a script, so the inputs come from
# FLAT_ variables in the environment, as scripts/flat_checks.py sets them.
# A session times one mode at one corner.

set flat_root [file dirname [file dirname [file normalize [info script]]]]
set flat_scripts [file join $flat_root scripts]
if {![info exists ::flat_owner]} { set ::flat_owner flat_timing }

proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ============================================================================
# Items
# ============================================================================

# A figure from estimated parasitics or ideal clocks is tagged in its line
set ::flat_failed 0
set ::flat_items 0
set ::flat_tag ""

proc flat_item {passed name value limit {detail ""}} {
    incr ::flat_items
    if {!$passed} { incr ::flat_failed }
    set status [expr {$passed ? "PASS" : "FAIL"}]
    puts [format "%-4s  %-8s %-3s %-34s %12s  %-14s %s%s" $status $::flat_mode $::flat_corner \
        $name $value $limit $detail $::flat_tag]
}

proc flat_note {text} {
    puts [format "NOTE  %-8s %-3s %s" $::flat_mode $::flat_corner $text]
}

set ::flat_start [clock seconds]

proc flat_finish {} {
    set verdict [expr {$::flat_failed ? "FAIL" : "PASS"}]
    flat_note "session took [expr {[clock seconds] - $::flat_start}] s"
    puts "$::flat_owner: $verdict, $::flat_failed of $::flat_items items failed$::flat_tag"
    exit [expr {$::flat_failed ? 1 : 0}]
}

proc flat_stop {text} {
    flat_item 0 "session" "-" "-" $text
    flat_finish
}

proc flat_mark {step} {
    flat_note "$step done at [expr {[clock seconds] - $::flat_start}] s"
}

proc signed_ps {value} { format "%+.1f ps" $value }

# A tool error ends the session as a failed item, never as a silent stop
proc flat_try {label script} {
    if {[catch {uplevel 1 $script} message]} { flat_stop "$label: $message" }
}

# ============================================================================
# Inputs
# ============================================================================

set flat_results [file join $flat_root build flow results asap7]
set flat_extract [file join $flat_root build signoff]
set flat_mode    [flat_setting FLAT_MODE         func]
set flat_corner  [flat_setting FLAT_CORNER       SS]
set top_netlist  [flat_setting FLAT_TOP_NETLIST  [file join $flat_results prx_top base 6_final.v]]
set part_netlist [flat_setting FLAT_PART_NETLIST [file join $flat_results prx_part base 6_final.v]]
set top_spef     [flat_setting FLAT_TOP_SPEF     [file join $flat_extract prx_top parasitics $flat_corner.spef]]
set part_spef    [flat_setting FLAT_PART_SPEF    [file join $flat_extract prx_part parasitics $flat_corner.spef]]
set parasitics   [flat_setting FLAT_PARASITICS   extracted]
set clocks       [flat_setting FLAT_CLOCKS       propagated]
set flat_out     [flat_setting FLAT_OUT          [file join $flat_root build flat]]
set platform     [file join [flat_setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set partitions   {u_part0 u_part1 u_part2 u_part3}

if {$flat_mode ni {func shift capture mbist}} { flat_stop "unknown mode $flat_mode" }
if {$flat_corner ni {SS FF}} { flat_stop "unknown corner $flat_corner" }
if {$parasitics ni {extracted estimate}} { flat_stop "FLAT_PARASITICS $parasitics is not extracted or estimate" }
if {$clocks ni {propagated ideal}} { flat_stop "FLAT_CLOCKS $clocks is not propagated or ideal" }
if {$parasitics eq "estimate"} { append ::flat_tag "  \[placement estimate\]" }
if {$clocks eq "ideal"} { append ::flat_tag "  \[ideal clocks\]" }

set sdc [file join $flat_root constraints prx_top_$flat_mode.sdc]
set missing {}
foreach {role file} [list "top netlist" $top_netlist "partition netlist" $part_netlist \
                         "top SPEF" $top_spef "partition SPEF" $part_spef "mode SDC" $sdc] {
    if {![file readable $file]} { lappend missing "$role $file" }
    flat_note "$role: $file"
}
if {[llength $missing]} { flat_stop "missing [join $missing {, }]" }

# SPEF writers
proc spef_header {file} {
    set stream [open $file r]
    set fields {}
    for {set line 0} {$line < 20 && [gets $stream text] >= 0} {incr line} {
        if {[regexp {^\*(VENDOR|PROGRAM|DATE)\s+(.*)$} $text -> key value]} { lappend fields "$key $value" }
    }
    close $stream
    return [join $fields ", "]
}
# OpenROAD writes a placement estimate with a fixed date, which an extraction
# never carries
foreach file [list $top_spef $part_spef] {
    set header [spef_header $file]
    flat_note "SPEF [file tail $file]: $header"
    if {$parasitics eq "extracted" && [string match {*DATE "11:11:11 Fri 11 11, 1111"*} $header]} {
        flat_stop "[file tail $file] is a placement estimate, not an extraction"
    }
}
file mkdir $flat_out
set report [file join $flat_out "flat_${flat_mode}_${flat_corner}.rpt"]

# ============================================================================
# Libraries
# ============================================================================

set library [file join $platform lib NLDM]
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${flat_corner}_nldm_211120.lib.gz \
                       INVBUF_${vt}VT_${flat_corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${flat_corner}_nldm_211120.lib.gz \
                       SIMPLE_${vt}VT_${flat_corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${flat_corner}_nldm_220123.lib] {
        flat_try "Liberty" { read_liberty [file join $library asap7sc7p5t_$name] }
    }
}

# Memories, typical views only
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeram7_64x256} {
    flat_try "Liberty" { read_liberty [file join $library $macro.lib] }
}

# ============================================================================
# Netlists
# ============================================================================

# The partition's Liberty abstract is not read, so u_part0 to u_part3 link to
# the partition's netlist.
flat_try "netlist" {
    read_verilog $part_netlist
    read_verilog $top_netlist
    link_design prx_top
}

foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        flat_stop "$partition is not linked to the prx_part netlist"
    }
}

# Physical-only cells (well taps, fill, decap) have no Liberty view and no
# signal pins, so they stand as black boxes. Any other black box fails.
set unlinked {}
set physical 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} { incr physical; continue }
    lappend unlinked [get_full_name $cell]
}
if {[llength $unlinked]} {
    flat_stop "[llength $unlinked] instances without a Liberty cell, such as [lindex $unlinked 0]"
}
if {$physical} { flat_note "$physical physical-only instances without a Liberty view" }
flat_mark "netlists"

# ============================================================================
# Parasitics
# ============================================================================

proc read_parasitics {top_spef part_spef partitions} {
    read_spef $top_spef
    foreach partition $partitions { read_spef -path $partition $part_spef }
}

# Unannotated drivers, counted by level
proc annotation_check {partitions} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        flat_item 0 "parasitics annotated" "-" "-" "unparsed report: [string range $text 0 200]"
        return
    }
    # Drivers without loads
    array set count {}
    set idle 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set net [get_nets -quiet $name]
        } else {
            set net "unknown"
        }
        if {![llength $net] || $net eq "NULL"} {
            incr idle
            continue
        }
        if {$net ne "unknown" && [llength $net] == 1} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {![llength $loads] && ![llength $outputs]} {
                incr idle
                continue
            }
        }
        set level top
        regexp {^(u_part\d)/} $name -> level
        incr count($level)
    }
    set listed 0
    set levels [lmap level [concat top $partitions] {
        set number [expr {[info exists count($level)] ? $count($level) : 0}]
        incr listed $number
        format "%s %d" $level $number
    }]
    flat_item [expr {$listed == 0}] "parasitics annotated" $listed "0 pins" \
        "with loads, by level: [join $levels {, }]; $missing unannotated and\
         $partial partly annotated drivers reported, $idle without loads"
}

flat_try "SPEF" { read_parasitics $top_spef $part_spef $partitions }
flat_mark "SPEF"

# ============================================================================
# Constraints
# ============================================================================

# The top's mode SDC alone serves the flat design. Its clocks reach every
# partition register through the spine's clock multiplexers, its straps reach
# the partitions through the spine, and its SE case analysis (in func and
# mbist also its SI arc exception) takes in the scan flip-flops of both
# levels. The partitions' own clocks, port budgets and drivers only stood for
# the spine, which is now timed itself. The memory derate is the one gap,
# because the top's SDC names only the top's macros. Note that the top's port
# budgets now count from the mean clock arrival over both levels' registers.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
flat_try "SDC" { read_sdc $sdc }
flat_mark "SDC"

# Partition memories, 10% as in the partition's own constraints
foreach cell [get_lib_cells */fakeram*] {
    set_timing_derate -early 0.90 -cell_delay $cell
    set_timing_derate -late  1.10 -cell_delay $cell
    set_timing_derate -early 1.10 -cell_check $cell
    set_timing_derate -late  1.10 -cell_check $cell
}

if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The SDC's port loads count only once the SPEF is read after them. The
# whole set is read again, because the top's SPEF read alone leaves every
# net across a partition edge partly annotated.
flat_try "SPEF" { read_parasitics $top_spef $part_spef $partitions }
flat_try "annotation" { annotation_check $partitions }
flat_mark "SPEF again"

# ============================================================================
# Flat constraints as read
# ============================================================================

# Register clocks
set test_mode [expr {$flat_mode in {shift capture}}]
array set clock_count {}
array set wrong {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set found [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    set level top
    set expected [expr {$test_mode ? {sclk4 tclk} : {clk hclk tclk}}]
    if {[regexp {^(u_part(\d))/} $name -> level index]} {
        set expected [expr {$test_mode ? "sclk$index" : "clk"}]
    }
    incr clock_count($level,[expr {[llength $found] ? [join $found +] : "none"}])
    if {[llength $found] != 1 || [lindex $found 0] ni $expected} {
        lappend wrong($level) "$name ([join $found +])"
    }
}
foreach level [concat top $partitions] {
    set summary [join [lmap key [lsort [array names clock_count $level,*]] {
        format "%s %d" [lindex [split $key ,] 1] $clock_count($key)
    }] ", "]
    set bad [expr {[info exists wrong($level)] ? $wrong($level) : {}}]
    set example [expr {[llength $bad] ? ", such as [lindex $bad 0]" : ""}]
    flat_item [expr {$summary ne "" && ![llength $bad]}] "register clocks $level" \
        [llength $bad] "0 wrong" "$summary$example"
}

# Partition straps and scan enables
# Shift holds the scan flip-flops' SE pins at 1 and leaves the clock gates'
# free, and capture leaves every SE pin free, so that the enables' switch is
# timed. "free" means that no SE pin may carry a constant.
set strap_values [dict create \
    func    {test_mode 0 mbist_mode 0 SE 0} \
    mbist   {test_mode 0 mbist_mode 1 SE 0} \
    shift   {test_mode 1 mbist_mode 0 SE 1} \
    capture {test_mode 1 mbist_mode 0 SE free}]
foreach partition $partitions {
    set off {}
    dict for {strap value} [dict get $strap_values $flat_mode] {
        if {$strap eq "SE" && $flat_mode eq "shift"} {
            set flops [get_cells -quiet $partition/* -filter "ref_name =~ SDF*"]
            set pins [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SE"]
        } elseif {$strap eq "SE"} {
            set pins [get_pins -quiet $partition/*/SE]
        } else {
            set pins [get_pins -quiet -of_objects [get_nets $partition/$strap] -filter "direction == input"]
        }
        if {![llength $pins]} { lappend off "$strap has no loads"; continue }
        set stray 0
        foreach pin $pins {
            set logic [sta::pin_sim_logic_value $pin]
            if {$value eq "free" ? $logic in {0 1} : $logic ne $value} { incr stray }
        }
        if {$stray} { lappend off "$stray of [llength $pins] $strap pins not at $value" }
    }
    flat_item [expr {![llength $off]}] "straps and SE in $partition" [llength $off] "0 wrong" [join $off ", "]
}

# Registers without a clock edge
set untimed {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        if {![string is double -strict $fall] || abs($fall) > 1e9} { lappend untimed [get_full_name $pin] }
    }
}
flat_item [expr {![llength $untimed]}] "registers without a clock edge" [llength $untimed] "0" \
    [expr {[llength $untimed] ? "such as [lindex $untimed 0]" : ""}]

flat_mark "clock checks"

# clock_skew.tcl run alone takes the session from here
if {[info exists ::flat_session_only]} { return }

# ============================================================================
# Whole design
# ============================================================================

# Setup is judged at SS, hold at SS and FF
set judge_setup [expr {$flat_corner eq "SS"}]
foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -$side]
    set tns [sta::total_negative_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e9} {
        flat_item 0 "$check WNS" "-" ">= 0 ps" "no timed path"
        continue
    }
    set passed [expr {$wns >= 0.0}]
    if {$check eq "setup" && !$judge_setup} {
        flat_note [format "setup WNS %s, TNS %.1f ps (not judged at %s)" [signed_ps $wns] $tns $flat_corner]
        continue
    }
    flat_item $passed "$check WNS" [signed_ps $wns] ">= 0 ps" [format "TNS %.1f ps" $tns]
}

flat_mark "slack"

# ============================================================================
# Paths across the partition boundary
# ============================================================================

# A path crosses a partition's edge exactly where it passes a leaf pin that
# loads a boundary net: inside the partition for an input, in the spine (or
# another partition) for an output. The worst slack at those pins is the
# worst slack of the crossing paths, without a filtered path search.
proc net_loads {net skip} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_hierarchical]} {
            set name [get_full_name $pin]
            if {[string match "$skip/*" $name]} continue
            set inner [get_nets -quiet $name]
            if {[llength $inner]} { lappend loads {*}[net_loads $inner $skip] }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

proc boundary_loads {partition direction} {
    set loads {}
    # An input port whose net is not found inside could hide crossings. An
    # output that the spine leaves open has none.
    set ::unmatched {}
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] ne $direction} continue
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue
        if {$direction eq "input"} {
            set net [get_nets -quiet $partition/$port]
            set skip ""
        } else {
            set net [get_nets -quiet -of_objects $pin]
            set skip $partition
        }
        if {[llength $net] && $net ne "NULL"} {
            lappend loads {*}[net_loads $net $skip]
        } elseif {$direction eq "input"} {
            lappend ::unmatched [get_full_name $pin]
        }
    }
    return $loads
}

proc worst_pin {pins side} {
    set worst ""
    set slack ""
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {![string is double -strict $value] || abs($value) > 1e9} continue
        if {$slack eq "" || $value < $slack} { set slack $value; set worst $pin }
    }
    return [list $worst $slack]
}

set checks [expr {$judge_setup ? {setup max hold min} : {hold min}}]
set worst_crossings {}
foreach partition $partitions {
    foreach {direction label} {input "into" output "out of"} {
        set loads [boundary_loads $partition $direction]
        if {![llength $loads] || [llength $::unmatched]} {
            flat_item 0 "boundary $label $partition" [llength $::unmatched] "0 unmatched" \
                "[llength $loads] leaf pins found; pins without a net: [lrange $::unmatched 0 2]"
            continue
        }
        foreach {check side} $checks {
            lassign [worst_pin $loads $side] pin slack
            if {$pin eq ""} {
                flat_item 0 "$check $label $partition" "-" ">= 0 ps" \
                    "no timed path across [llength $loads] pins"
                continue
            }
            flat_item [expr {$slack >= 0.0}] "$check $label $partition" [signed_ps $slack] ">= 0 ps" \
                "at [get_full_name $pin]"
            lappend worst_crossings [list $check $side $slack $pin "$label $partition"]
        }
    }
}

flat_mark "crossings"

# Worst paths in full
set stream [open $report w]
puts $stream "Flat timing of prx_top, mode $flat_mode, corner $flat_corner$::flat_tag"
close $stream
foreach {check side} $checks {
    set ranked [lsort -real -index 2 [lsearch -all -inline -index 0 $worst_crossings $check]]
    foreach crossing [lrange $ranked 0 2] {
        lassign $crossing - - slack pin where
        set stream [open $report a]
        puts $stream "\n# Worst $check path $where, through [get_full_name $pin]"
        close $stream
        report_checks -path_delay $side -through $pin -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
    }
}
foreach {check side} {setup max hold min} {
    set stream [open $report a]
    puts $stream "\n# Worst $check paths of each path group"
    close $stream
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
}
flat_mark "path reports"
flat_note "paths: $report"

# ============================================================================
# Clock skew in the same session
# ============================================================================

if {[flat_setting FLAT_SKEW 0]} { source [file join $flat_scripts clock_skew.tcl] }
flat_finish
