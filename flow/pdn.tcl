# ------------------------------------------------------------------------------
# pdn.tcl : Metal5 and TopMetal1 grid with SRAM straps
# ------------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal2 belongs to the chip, so the block's supply pins are its
# TopMetal1 straps. Metal5 straps lying over the rails would block the rail
# vias, so Metal5 serves only the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 60.0  -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 pins, which the core grid never
# reaches. Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect
