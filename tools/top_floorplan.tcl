# no repair against crosstalk noise on nets into and over the partitions
# It buffered every such net and left the top unroutable. The database keeps
# the setting for every later step.
set_signoff_parts -noise_cures 0

source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts scan_swap.tcl]
