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
#   _36002_/Y  not (word taken and state HEADER)
#   _36018_/Y  length bits 23 to 16 zero
#   _36026_/X  reserved bit 14 or 15
#   _36028_/Y  reserved bits 11 to 8 not all zero
#   _36054_/Y  reserved bits 7 to 0 zero
#   _36057_/Y  index bits 27 and 26 zero
#   _36032_/Y  index bit 24 inverted
#   _67358_/Y  opcode bits 29 and 28 zero
#   _67371_/Y  not a window packet
# _67400_/B1 is the malformed flag's share of the next malformed flag.
#
# The header decode is the configuration input's critical path. The patch
# drives no pin on it and loads none of its slowest nets (the reserved decode
# _36029_ and after it): the error of a key lock is dropped at the port, and
# a key write after the lock is marked malformed at its payload words.

# ----------------------------------------------------------------------------
# Key-lock header taken in state HEADER
# ----------------------------------------------------------------------------
reserved_8_12   nor2   A=@_36028_/Y       B=%cfg_data[12]     Y=reserved_8_12_zero
reserved_13_15  nor2   A=%cfg_data[13]    B=@_36026_/X        Y=reserved_13_15_zero
reserved_high   nand2  A=reserved_8_12_zero B=reserved_13_15_zero Y=reserved_high_set
low_length      nand2  A=@_36054_/Y       B=@_36018_/Y        Y=low_length_set
fields_zero     nor2   A=reserved_high_set B=low_length_set   Y=fields_zero
index_opcode    nor2   A=%cfg_data[25]    B=%cfg_data[31]     Y=index25_opcode31_zero
opcode_high     nand2  A=index25_opcode31_zero B=%cfg_data[30] Y=not_opcode_high
index_low       a21oi  A1=@_36057_/Y      A2=@_36032_/Y       B1=0        Y=not_index_low
opcode_index    nor2   A=not_opcode_high  B=not_index_low     Y=opcode_index
opcode_low      nand2  A=opcode_index     B=@_67358_/Y        Y=not_opcode_fields
header_fields   nor2   A=not_opcode_fields B=@_36002_/Y       Y=lock_header_taken
lock_header     nand2  A=fields_zero      B=lock_header_taken Y=not_lock_set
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
locked_packet   nand2  A=key_lock         B=@_67371_/Y        Y=not_locked_packet
malformed_share mux2   A0=1               A1=@_67400_/B1      S=not_locked_packet X=malformed_share
rewire _67400_/B1 malformed_share
