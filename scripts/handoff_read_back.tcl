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

set warnings [regexp -all -line -nocase {^\s*(warning|error)} $printed]
if {$warnings} {
    puts "read-back FAILED: $sdc gave $warnings warnings"
    exit 1
}
puts "read-back passed: $sdc reads with no warning"
