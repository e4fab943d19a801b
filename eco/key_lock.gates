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
#   _34868_/Y  not (word taken and state HEADER)
#   _34925_/X  reserved bits 7 to 0 zero
#   _34899_/Y  reserved bits 15 to 8 zero
#   _34886_/Y  length bits 23 to 16 not all zero
#   _34929_/Y  index bits 27 and 26 zero
#   _67932_/Y  opcode bit 28 or 29 set
#   _67977_/Y  not a window packet
# _67980_/B1 is the malformed flag's share of the next malformed flag.
#
# The header decode is the configuration input's critical path. The patch
# drives no pin on it: the error of a key lock is dropped at the port, and
# a key write after the lock is marked malformed at its payload words.

# ----------------------------------------------------------------------------
# Key-lock header taken in state HEADER
# ----------------------------------------------------------------------------
reserved_set    nand2  A=@_34925_/X       B=@_34899_/Y        Y=reserved_set
index_low       nor2   A=%cfg_data[24]    B=%cfg_data[25]     Y=index_24_25_zero
opcode_low      nor2   A=@_67932_/Y       B=%cfg_data[31]     Y=opcode_28_29_31_zero
index_set       nand2  A=index_24_25_zero B=@_34929_/Y        Y=index_set
opcode_mismatch nand2  A=opcode_28_29_31_zero B=%cfg_data[30] Y=opcode_mismatch
index_opcode    nor2   A=index_set        B=opcode_mismatch   Y=index_opcode_ok
length_reserved nor2   A=@_34886_/Y       B=reserved_set      Y=length_reserved_ok
lock_header     nand2  A=index_opcode_ok  B=length_reserved_ok Y=not_lock_header
lock_taken_now  nor2   A=not_lock_header  B=@_34868_/Y        Y=lock_set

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
locked_packet   nand2  A=key_lock         B=@_67977_/Y        Y=not_locked_packet
malformed_share mux2   A0=1               A1=@_67980_/B1      S=not_locked_packet X=malformed_share
rewire _67980_/B1 malformed_share
