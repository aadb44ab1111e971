# Top power grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails, M7 straps and the M8 and M9 mesh
# Vias between M6 and M7 need a wider cut pitch than pdngen's default to meet
# V6 spacing, and M8 to M9 likewise for V8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 straps are 2.0 um wide, the deck's maximum. At a pitch of 25 um
# the top dropped 2.60% against its 2.25% share (run r13); at 12.5 um each
# rail has twice the metal, and each 16 um bump pad covers one or two straps
# of its rail. On the smaller outline the die holds one row of pads fewer,
# and with 1.6 um straps run d1 dropped 2.39% on VDD and 2.26% on VSS; the
# straps were widened to 2.0 um, their centres kept.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mme_bank mme_seq}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
