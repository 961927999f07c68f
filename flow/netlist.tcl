# Netlist of a stage

source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $::env(NETLIST_DB)

# Leave out the bond pads, pad fillers and corners. They hold no logic, and
# the bond pads have no timing view.
write_verilog -remove_cells [list $io_bondpad $io_corner {*}$io_fillers] $::env(NETLIST_OUT)
step "netlist written from [file tail $::env(NETLIST_DB)]"
