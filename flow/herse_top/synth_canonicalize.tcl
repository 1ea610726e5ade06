# Hook after the top's RTL is read (SYNTH_CANONICALIZE_TCL).
# Every wire is marked fsm_encoding "none", so synthesis keeps each state
# register as the RTL encodes it. Without this, fsm_extract re-encoded six
# state machines of the top to one-hot under their old register names, and
# signoff's RTL comparison then paired the wrong bits (top-signoff-1, rtl).
setattr -set fsm_encoding {"none"} w:*

# Small register arrays as flip-flops
# The arrays indexed by a register (the mover's phase, beats and tags, the
# stream table's states, the fetch engine's tag kinds) are mapped here, before
# memory_dff can fold that index register into the read port and rebuild the
# read as a data register that the RTL does not have.
memory_collect
memory_map

# Flip-flop names
# Flops are cut to single bits and named after their RTL registers while
# each register still has its own wire. Otherwise a register that drives an
# output port is named after the port. opt_dff runs first because a flop that
# it rebuilds loses its name, and Tcl's own rename hides the Yosys command.
simplemap t:\$*ff*
opt_dff
yosys rename -wire t:\$_*DFF*
