# Floorplan hook of the top, for the router.
# Its repair otherwise sharpens the edges of nets into and over the hardened
# partitions against crosstalk noise, which no limit asks for; at the top that
# took about 8,600 buffers into the strip beside the partitions. The setting
# is kept in the database, so every later step follows it.
set_signoff_parts -noise_cures 0
puts "signoff parts: [get_signoff_parts]"
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts scan_swap.tcl]
