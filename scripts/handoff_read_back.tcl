set sdc $::env(READ_BACK_SDC)

# Everything that the reads and check_setup print is held, so that any warning among it fails. The
# output is taken by sta's own redirection: with_output_to_variable would swallow an error.
set printed ""
proc held {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    append ::printed [sta::redirect_string_end]
    if {$status} {
        error $message
    }
}

set status [catch {
    foreach lib $::env(READ_BACK_LIBS) {
        held {read_liberty $lib}
    }
    held {read_verilog $::env(READ_BACK_NETLIST)}
    held {link_design $::env(DESIGN)}
    held {read_spef $::env(READ_BACK_SPEF)}
    held {read_sdc $sdc}
    held {check_setup -verbose}
} message]
puts -nonewline $printed
if {$status} {
    puts "read-back FAILED: $sdc stopped the session: $message"
    exit 1
}

# spare flops
# The spare flops' clock pins are tied low until an ECO takes them, so check_setup lists them as unclocked.
# That warning is counted apart only when every pin it lists is the clock pin of a spare_* flop on a tie
# cell; any other unclocked pin still fails.
set spares 0
if {[regexp {Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n)*)} $printed whole count listed]} {
    set others {}
    foreach name [split [string trim $listed] \n] {
        set name [string trim $name]
        set tied 0
        if {[string match spare_*/CLK $name]} {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
                if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend others $name
        }
    }
    if {[llength $others] == 0} {
        set spares $count
        set printed [string map [list $whole ""] $printed]
    }
}

set warnings [regexp -all -line -nocase {^\s*(warning|error)} $printed]
if {$warnings} {
    puts "read-back FAILED: $sdc gave $warnings warnings"
    exit 1
}
if {$spares > 0} {
    puts "read-back passed: $sdc reads with no warning but the $spares spare flops' clock pins, tied low"
} else {
    puts "read-back passed: $sdc reads with no warning"
}
