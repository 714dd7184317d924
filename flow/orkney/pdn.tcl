# ============================================================================
# pdn.tcl                     Orkney-SVR grid: TopMetal1 and TopMetal2
# ============================================================================

# ----------------------------------------------------------- connections ----
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- core grid ----
# TopMetal2 straps are the top's supply pins. TopMetal1 stays in the top's
# own regions, since the partitions' grids and pins own it over them.
# The chip can feed the straps only at their west and east ends, since the
# kit has no layer above TopMetal2. At 4 um they dropped 1.12% there against
# the top's share of 1.0% (orkney run 38), so they are 6 um wide. The
# channel repair adds a short VDD strap, 3 um wide, over the partitions in
# the north margin, which needs 5.0 um to the straps beside it (TM2.bR,
# beside a strap wider than 2.5 um). The straps are laid from the core's
# north edge, because the core's height follows the partition's outline.
# At 2.64 um below it, modulo the pitch, the repair strap lies 5.38 um and
# 5.62 um from its neighbours on the 439-row core. The same rule gave the
# 13 um offset of the 438-row core of orkney runs 39 to 50 (5.84 um and
# 5.16 um), where 12 um left 4.84 um (orkney run 39) and 10 um no room at
# all (PDN-0179).
set core_box    [[ord::get_db_block] getCoreArea]
set core_height [expr {double([$core_box dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set strap_offset [format %.2f [expr {fmod($core_height - 2.64, 40.0)}]]
utl::info FLW 919 "pdn.tcl: core height $core_height um, TopMetal2 strap offset $strap_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56  -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 40.00 -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------ partitions ----
# Over a partition only TopMetal2 runs, joined to its TopMetal1 pins. The
# partition grid draws no straps of its own: the core's TopMetal2 straps
# run on over it, so that each partition hangs on the top's supply pins.
define_pdn_grid -name partitions -macro -cells march -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------- staging SRAMs ----
# The SRAMs stand turned (R90), so their Metal4 supply pins run east to
# west across the whole macro. TopMetal1 stripes cross each of them and
# join it through a via stack.
define_pdn_grid -name staging -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid staging -layer TopMetal1 -width 2.20 -pitch 18.90 -offset 4.0
add_pdn_connect -grid staging -layers {Metal4 TopMetal1}
add_pdn_connect -grid staging -layers {TopMetal1 TopMetal2}
