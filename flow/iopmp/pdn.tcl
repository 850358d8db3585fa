add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the spine's own cells, top straps on M8 and M9
# rails on M2 as well as M1 give the grid's via stacks a full M2 landing, which the deck's V1 end-cap spacing needs
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 outside the slices is left to the spine's signals, so the M5 straps reach M8 through via stacks; M6 and M8
# both run east to west, and each M8 strap lies in a gap between M6 strap pairs, one strap a gap, so that a stack's
# M6 landing touches no M6 strap of the other net
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays on V6 and between M8 and M9 break the deck's cut spacing; under a 1.6 um M8 strap a stack
# took 20 and 21 rows of cuts, whose M6 and M7 landings stood 1.54 um tall against M6's 0.64 um maximum width, and
# 7 rows keep them near 0.52 um
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 straps over each slice reach its M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells iopmp_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8}
