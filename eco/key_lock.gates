# ============================================================================
# key_lock.gates
# Key lock as a gate-level patch on spare cells
# ============================================================================
# Each line names a patch cell, its spare type and its pins. A pin takes a
# net made by the patch (a plain name), the net now on a pin of the database
# (@INSTANCE/PIN), the net of an input port after its buffers (%PORT), or a
# tie level of the spare's cluster (0 or 1). A line "rewire INSTANCE/PIN NET"
# moves a database pin onto a patch net, and "rewire >PORT NET" the input of
# an output port's buffer. Pins not named keep their nets.
#
# Decode nets of the base netlist, from its synthesis:
#   _71898_/Y  not (word taken and state HEADER)
#   _38435_/Y  reserved bits 7 to 0 not all zero
#   _38448_/Y  reserved bits 15 to 8 not all zero
#   _38393_/Y  length bits 23 to 16 zero
#   _38415_/Y  index bits 27 and 26 zero
#   _71921_/Y  not a window packet
# _71989_/B1 is the malformed flag's share of the next malformed flag.
#
# The header decode is the configuration input's critical path. The patch
# drives no pin on it: the error of a key lock is dropped at the port, and
# a key write after the lock is marked malformed at its payload words.

# ----------------------------------------------------------------------------
# Key-lock header taken in state HEADER
# ----------------------------------------------------------------------------
reserved_zero   nor2   A=@_38435_/Y       B=@_38448_/Y        Y=reserved_zero
opcode_low      nor2   A=%cfg_data[28]    B=%cfg_data[29]     Y=opcode_28_29_zero
opcode_index    nor2   A=%cfg_data[31]    B=%cfg_data[25]     Y=opcode_31_index_25_zero
low_fields      nand2  A=opcode_28_29_zero B=opcode_31_index_25_zero Y=low_fields_set
opcode_high     nand2  A=%cfg_data[30]    B=@_38415_/Y        Y=not_opcode_high
opcode_fields   nor2   A=low_fields_set   B=not_opcode_high   Y=opcode_fields
length_fields   nand2  A=opcode_fields    B=@_38393_/Y        Y=not_length_fields
index_fields    nor2   A=not_length_fields B=%cfg_data[24]    Y=header_fields
all_fields      nand2  A=header_fields    B=reserved_zero     Y=not_all_fields
lock_header     nor2   A=not_all_fields   B=@_71898_/Y        Y=lock_set

# ----------------------------------------------------------------------------
# Lock flops
# ----------------------------------------------------------------------------
# key_lock stays set until rst_n, and lock_taken marks the cycle after a key
# lock, in which cfg_error carries the lock's header error.
lock_hold       mux2   A0=key_lock        A1=1                S=lock_set      X=lock_next
key_lock        dff    D=lock_next        RESET_B=%rst_n      Q=key_lock
lock_taken      dff    D=lock_set         RESET_B=%rst_n      Q=lock_taken

# ----------------------------------------------------------------------------
# No error for a key lock
# ----------------------------------------------------------------------------
error_port      mux2   A0=@cfg_error_reg/Q A1=0               S=lock_taken    X=error_unlocked
rewire >cfg_error error_unlocked

# ----------------------------------------------------------------------------
# Key write after a lock is malformed
# ----------------------------------------------------------------------------
locked_packet   nand2  A=key_lock         B=@_71921_/Y        Y=not_locked_packet
malformed_share mux2   A0=1               A1=@_71989_/B1      S=not_locked_packet X=malformed_share
rewire _71989_/B1 malformed_share
