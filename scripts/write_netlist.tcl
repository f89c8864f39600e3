source $::env(LAG_SETTINGS)
read_views
read_db $::env(LAG_NETLIST_DB)
write_verilog $::env(LAG_NETLIST)
