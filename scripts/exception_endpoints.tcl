# =============================================================================
# exception_endpoints.tcl : endpoints that each timing exception covers
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source flow/settings.tcl

set mode    $::env(EXCEPTION_MODE)
set netlist $::env(EXCEPTION_NETLIST)
set facts   $::env(EXCEPTION_FACTS)
set corner  SS

foreach input [list $netlist constraints/$mode.sdc] {
    if {![file exists $input]} {
        error "no $input"
    }
}

set out [open $facts w]

proc emit {args} {
    puts $::out [join $args \t]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The clock gates' falling arc CLK to GCLK carries a condition on ENA and
# SE. With scan_en held at 1 the timer then passes no rising core_clk edge
# through any clock gate, and two thirds of the shift mode's endpoints go
# untimed. The copies read here drop that condition, as sign-off's do.
set liberty_copies [file normalize [file rootname $facts]_liberty]
file mkdir $liberty_copies
foreach lib [concat [cell_liberty $corner] [glob $kit_copy_dir/*.lib]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set dropped [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
        if {$dropped == 0} {
            error "no clock gate condition in $lib"
        }
        set lib [file join $liberty_copies [file tail $lib]]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# -----------------------------------------------------------------------------
# Constraints, with every exception noted where it is made
# -----------------------------------------------------------------------------

set exceptions {}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}

proc sdc_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match */constraints/*.sdc [dict get $frame file]]} {
            return [file tail [dict get $frame file]]:[dict get $frame line]
        }
    }
    error "an exception made outside the constraint files"
}

foreach command $exception_commands {
    rename ::$command ::real_$command
    # The timer reads each caller's command as a list to find the SDC line,
    # so the call below must not use {*}.
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND [sdc_site] $args]
        eval [linsert $args 0 ::real_COMMAND]
    }]
}

source constraints/$mode.sdc

foreach command $exception_commands {
    rename ::$command {}
    rename ::real_$command ::$command
}

# -----------------------------------------------------------------------------
# Path ends
# -----------------------------------------------------------------------------

proc path_ends {side args} {
    find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

proc pin_name {object} {
    get_full_name $object
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc end_fields {end} {
    list [pin_name [$end pin]] [pin_name [get_property $end startpoint]] [ps [$end slack]]
}

# Path filter of an exception: its -from, -through and -to lists.
proc path_filter {arguments} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    return $filter
}

# Endpoints with a setup check, each with how it is timed: by a clock, by a
# delay limit, or both.
proc timed_set {} {
    set pins {}
    foreach end [path_ends max] {
        set role [expr {[$end is_path_delay] ? "bounded" : "clocked"}]
        dict set pins [pin_name [$end pin]] $role 1
    }
    return $pins
}

# -----------------------------------------------------------------------------
# Timed endpoints
# -----------------------------------------------------------------------------

emit mode $mode
set timed [timed_set]
set hold_timed {}
foreach end [path_ends min] {
    dict set hold_timed [pin_name [$end pin]] 1
}
dict for {pin roles} $timed {
    emit timed $pin [dict exists $roles clocked] [dict exists $roles bounded] [dict exists $hold_timed $pin]
}

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------

# A delay limit is judged with all constraints in place: its endpoints are
# those whose setup check it bounds. A false or multicycle path is taken out
# for a moment, so that the checks it removes or moves can be listed, and
# then made again.
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command eq "set_case_analysis"} {
        emit case $site [lindex $arguments 0] [pin_name [lindex $arguments 1]]
        continue
    }
    set filter [path_filter $arguments]
    emit exception $site $command
    switch $command {
        set_max_delay - set_min_delay {
            set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
            foreach end [path_ends $side {*}$filter] {
                if {[$end is_path_delay]} {
                    emit covers $site $side {*}[end_fields $end]
                }
            }
        }
        default {
            set flags [lmap word $arguments { if {$word ni {-setup -hold -rise -fall}} continue; set word }]
            set side [expr {"-hold" in $flags ? "min" : ("-setup" in $flags ? "max" : "min_max")}]
            unset_path_exceptions {*}$flags {*}$filter
            foreach end [path_ends $side {*}$filter] {
                emit covers $site [$end min_max] {*}[end_fields $end]
            }
            foreach end [path_ends max {*}$filter] {
                emit matches $site {*}[end_fields $end]
            }
            $command {*}$arguments
            foreach end [path_ends $side {*}$filter] {
                error "$site still leaves a check at [pin_name [$end pin]]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------

# Endpoints that the mode's constants take out of the setup checks: timed
# with the constants lifted, and not with them.
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command eq "set_case_analysis"} {
        unset_case_analysis [lindex $arguments 1]
    }
}
set lifted [timed_set]
dict for {pin roles} $lifted {
    if {![dict exists $timed $pin]} {
        emit case_removes $pin
    }
}

emit end
close $out
