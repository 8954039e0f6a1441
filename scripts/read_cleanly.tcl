# Runs a reading step with its messages caught. An error, or a warning from the reader, is a fault,
# because a reader goes on without the constraint, pin or parasitic that the warning names. OpenROAD's
# with_output_to_variable returns an error as its result instead of raising it, so the step is caught
# here.
proc read_cleanly {what body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result]
    set messages [sta::redirect_string_end]
    if {$status} {
        lappend ::failures "$what: $result"
    }
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING|ERROR|Error} $line]} {
            lappend ::failures "$what: $line"
        }
    }
    return $messages
}
