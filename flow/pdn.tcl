# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the standard-cell grid with block pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

# Add rails and the M5, M6 straps over the logic
# Each M5 strap drops a via stack onto every M2 rail of its net, and those
# stacks block M3 and M4. The logic draws about a third of the power, so its
# straps stand at 10.8 um, twice the pitch over the RAMs.
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Add sparse M7 straps and the M8, M9 mesh
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.448 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Connect the layers
# pdngen's default via arrays between M6 and M7, and between M8 and M9, break
# the via spacing rules, so those cut pitches are set by hand.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Strap the RAMs at 5.4 um on M5 and M6 and reach their M4 supply pins
# The RAM grid replaces the logic straps on M5 and M6 over each RAM and its
# halo. The RAMs draw two thirds of the power, and with M6 at 10.8 um their
# M4 pins reached M6 through M5 runs of up to 5.4 um; M6 at 5.4 um over them
# cut their drop by a third in a trial on the sixth run's database. The
# halo is 1.8 um: at 2.0 um the region began 0.075 um beyond the rails along
# the tag RAMs, the logic's M5 straps stopped short of those rails' via
# stacks, and the grid generator removed eight stacks (PDN-0195), which left
# that row the worst standard-cell drop of the sixth run's sign-off.
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {1.8 1.8 1.8 1.8}
add_pdn_stripe -grid ram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid ram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid ram_grid -layers {M4 M5}
add_pdn_connect -grid ram_grid -layers {M5 M6}
add_pdn_connect -grid ram_grid -layers {M6 M7} -cut_pitch 0.078
