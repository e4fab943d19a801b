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
#   _34727_/Y  not (word taken and state HEADER)
#   _34694_/Y  reserved bits 7 to 0 not all zero
#   _34698_/Y  reserved bits 11 to 8 zero
#   _34709_/Y  reserved bits 15 to 12 zero
#   _34721_/Y  length bits 19 to 16 zero
#   _34703_/Y  length bits 23 to 20 zero
#   _67517_/Y  not a window packet
# _67589_/B1 is the malformed flag's share of the next malformed flag.
#
# The header decode is the configuration input's critical path. The patch
# drives no pin on it: the error of a key lock is dropped at the port, and
# a key write after the lock is marked malformed at its payload words.

# ----------------------------------------------------------------------------
# Key-lock header taken in state HEADER
# ----------------------------------------------------------------------------
reserved_high   nand2  A=@_34698_/Y       B=@_34709_/Y        Y=reserved_high_set
length_set      nand2  A=@_34721_/Y       B=@_34703_/Y        Y=length_set
index_low       nor2   A=%cfg_data[24]    B=%cfg_data[25]     Y=index_24_25_zero
index_high      nor2   A=%cfg_data[26]    B=%cfg_data[27]     Y=index_26_27_zero
opcode_low      nor2   A=%cfg_data[28]    B=%cfg_data[29]     Y=opcode_28_29_zero
index_set       nand2  A=index_24_25_zero B=index_26_27_zero  Y=index_set
opcode_mismatch nand2  A=opcode_28_29_zero B=%cfg_data[30]    Y=opcode_mismatch
index_opcode    nor2   A=index_set        B=opcode_mismatch   Y=index_opcode_ok
length_opcode   nor2   A=length_set       B=%cfg_data[31]     Y=length_opcode_ok
upper_fields    nand2  A=index_opcode_ok  B=length_opcode_ok  Y=upper_fields_set
fields_8_31     nor2   A=upper_fields_set B=reserved_high_set Y=fields_8_31_ok
taken_low       nor2   A=@_34694_/Y       B=@_34727_/Y        Y=taken_fields_0_7_ok
lock_header     nand2  A=fields_8_31_ok   B=taken_fields_0_7_ok Y=not_lock_set
lock_set        inv    A=not_lock_set                         Y=lock_set

# ----------------------------------------------------------------------------
# Lock flops
# ----------------------------------------------------------------------------
# key_lock stays set until rst_n, and lock_taken marks the cycle after a key
# lock, in which cfg_error carries the lock's header error.
lock_hold       mux2   A0=1               A1=key_lock         S=not_lock_set  X=lock_next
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
locked_packet   nand2  A=key_lock         B=@_67517_/Y        Y=not_locked_packet
malformed_share mux2   A0=1               A1=@_67589_/B1      S=not_locked_packet X=malformed_share
rewire _67589_/B1 malformed_share
