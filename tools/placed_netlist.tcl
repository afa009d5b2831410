# Netlist of a placed database

# read the layout database that the flow left
set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
read_db $database

# leave out the cells that hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "netlist: wrote $netlist from $database, [llength $physical] physical cell kinds left out"
