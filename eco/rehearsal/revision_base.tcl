# Rehearsal of a metal-only ECO: the base top reads revision 1 in CONFIG
# (RTL change: eco/rehearsal/revision_base.patch)
eco::set_revision 0x01
