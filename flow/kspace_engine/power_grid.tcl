# Top level power grid

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the spine's M5 and M6 grid, under M7 straps over the whole die
# that are the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# space the M6 to M7 cuts 45 nm apart, as the rule deck wants
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# join the partitions' M6 straps to the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# join the coil memories' M4 pins to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
