# Chebba-PID power grid

# supply connections
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
# The rails reach TopMetal1 through a via stack at every crossing. The
# TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the rows
# Keep these in a grid of their own, because pdngen takes rails without an
# orthogonal layer above them for gaps to repair. Each strap lies midway
# between two rails, so it adds no via stack along the rows.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -spacing 1.98 -pitch 37.8 -offset 0.99
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grids
# Metal5 straps cross the macros' Metal4 supply pins, which run the full
# height of each macro.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {4.8 3.78}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect
