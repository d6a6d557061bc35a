# Rehearsal of a metal-only ECO: the final top, which reads revision 1,
# reads revision 2 in CONFIG (RTL change: eco/rehearsal/revision_final.patch)
eco::set_revision 0x02
