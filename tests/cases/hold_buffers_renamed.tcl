# ============================================================================
# hold_buffers_renamed.tcl
# Bad hold case: hold buffers under another name
# ============================================================================

# The hold buffers keep their place and nets under a name that the check's
# rule does not match. The check must not read the empty match as a design
# without hold buffers.
read_db $::env(CHECK_DB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
        $inst rename hold_buffer_$number
        incr renamed
    }
}
puts "renamed $renamed hold buffers"
write_db $::env(CASE_DB)
