# Repair to sign-off limits only

# Pad only the ends that miss the hold margin
source [file join [file dirname [info script]] hold_missed_only.tcl]

# Turn off the router's own cures against switching neighbours, which no
# sign-off limit asks for. At the top they put 16,598 buffers on nets over the
# partitions after global routing and left the spine overflowing. The setting
# is kept in the database, so later stages inherit it.
set_signoff_parts -noise_cures 0
