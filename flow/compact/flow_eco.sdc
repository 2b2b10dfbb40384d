source [file join [file dirname [info script]] .. constraints flow.sdc]

# SLEW
# The repair stage's functional pass keeps every slew 20 ps under the kit's 320 ps at the scan and data pins. In
# compact-3 a scan hop of 45 um on a QN net with seven functional loads left
# u_store.gen_channel[0].u_channel.read_word[96]_reg/SI at 324.4 ps on the final layout, which the repair, on
# the routed parasitics, had taken for a pass. This file is read by the repair stage alone.
set_max_transition 300 [current_design]
