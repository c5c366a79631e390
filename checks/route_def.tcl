# ==========================================================================
# route_def.tcl   DEF of a routed database for the route audit
# ==========================================================================
# The route audit runs in the sign-off timer's program, which does not read
# the layout tool's databases. AUDIT_DATABASE and AUDIT_DEF come from the
# environment.

source flow/common/platform.tcl
read_db $::env(AUDIT_DATABASE)
write_def $::env(AUDIT_DEF)
