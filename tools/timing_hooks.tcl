# ==========================================================================
# timing_hooks.tcl   layout tool's timer read as sign-off reads it
# ==========================================================================

# Inputs that switch together
# The timer adds delay where several inputs of one gate are reached from
# one signal, and case analysis can enlarge it. The sign-off timer has no
# such term, so the final timing, the views and the flat timing leave it
# out. Repair stages keep it.
set_joint_inputs 0
