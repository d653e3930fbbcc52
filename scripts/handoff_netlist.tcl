# netlist of a routed database with its supply pins and every physical cell,
# so that it matches the GDS in an LVS at the chip

read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
