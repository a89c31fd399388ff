# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh with the supply pins on M9
source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_pins
hook pdn

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# VDD and VSS alternate on M6 every 2.7 um
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stacked through M7, which stays free of straps for signals. The default via arrays break
# the cut spacing of V6 and V8, so the cuts are spread. M7 is a vertical layer whose wires
# may be at most 0.64 um wide, so each stack is held to two columns of cuts, a landing of
# 0.628 um, where four would fill the width of the M9 strap.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2

# M8 straps
# The grid generator drops a stack that passes any shape on a layer in between, one of
# its own net too, so M8 straps in the core grid cost the stacks under them and met only
# M9. As a grid of their own, built after the core grid, they pass over those stacks and
# take them in. Each strap is centred on an M6 strap of its own net (the 27 um pitch is
# five M6 pitches, and VDD lies 13.5 um from VSS), so it reaches that strap through the
# stack's M7 landing at every M9 crossing, and the stacks of the other net stay 1.76 um
# from its edge, beyond the 1 um that a wide M8 strap needs.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 11.9 -pitch 27.0 -offset 1.0
# These vias share the stacks' centre on the M9 strap, so they take the stacks' column
# pitch as well, and their V8 cuts fall 0.17 um from the stacks' ones or on them. At a
# pitch of 0.114 um they would miss them by 1 nm and merge into cuts of the wrong width.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.34 0.114}

# Memory grid
# The memories' supply stripes run on M4 in x, parallel to M6, so M5 straps at 3.6 um
# cross them over every macro and join the core grid's M6.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The report is written only when a via fails, so an earlier one goes first.
file delete $results/pdn_failed_vias.rpt
pdngen -failed_via_report $results/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
