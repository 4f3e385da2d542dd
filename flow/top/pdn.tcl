# supplies of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: the ring takes the six taps of each rail on its TopMetal2 sides. TopMetal1 straps
# run up through the channels, strips and west column, TopMetal2 straps across everything.
# Each TopMetal1 strap joins every Metal1 rail that it crosses through a via stack, which takes
# vertical tracks from Metal2 to Metal5; a pitch of 36 um keeps that loss to a seventh.
# Over the partitions the TopMetal2 straps alone carry the current across the row from the
# column, the channels and the east edge, so they are as wide as the kit's 70% density limit
# for TopMetal2 allows with the ring: 16 um of each 25 um.
# The ring's wires stand 5 um apart, since the kit asks that much beside a TopMetal2 line wider
# than 5 um along a run of over 50 um (TM2.bR). At 10.5 um they leave 1.24 um to the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.5 -spacings 5.0 -core_offsets 3.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.5 -spacing 3.5 -pitch 36.0 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -spacing 9.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps through TopVia2
define_pdn_grid -macro -name stripes -cells tex_stripe -grid_over_boundary
add_pdn_connect -grid stripes -layers {TopMetal1 TopMetal2}

# trace FIFO SRAMs: Metal5 straps across their Metal4 supply pins, joined up to TopMetal1
define_pdn_grid -macro -name fifo -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width 3.0 -spacing 4.5 -pitch 15.0 -offset 5.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}
