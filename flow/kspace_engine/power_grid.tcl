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

# Sign-off takes each partition's current at the middle of every one of its
# M6 straps, so the nearest M7 straps and their vias carry nearly all of it:
# with straps up to 3 um off the middle and cuts 0.34 um apart the top
# dropped 3.2%. A VSS and VDD pair now straddles the middle of every
# partition, at a pitch of about 10.8 um that divides the distance between
# the west and east middles, and the M6 to M7 cuts stand at the deck's least
# pitch. M7 may be at most 0.64 um wide.
set m7_width 0.544
set m7_spacing 0.356
set middles [expr {$die_width - $partition_width}]
set m7_pitch [expr {round(1000.0 * $middles / round($middles / 10.8)) / 1000.0}]
set m7_offset [expr {fmod($partition_width / 2 - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# space the M6 to M7 cuts 45 nm apart, as the rule deck wants
set m7_cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_cut_pitch

# join the partitions' M6 straps to the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch

# join the coil memories' M4 pins to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
