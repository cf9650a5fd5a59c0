# SUPPLY NETS
# The SRAM array supply is joined to VDD; the block has one supply pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the vertical TopMetal1 straps, which are the block's
# supply pins and stand close enough that at least three cross every turned
# bank wherever it lies. Metal5 straps are kept to the 2P macros: over the
# rows they block the rails' stacked vias to TopMetal1 for some 20 um round
# each strap (PDN-0178), and the TopMetal1 straps already run the full height.
set bank_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set top_width 6.0
set top_spacing 4.0
set top_pitch [expr {floor(($bank_width - 2 * $top_width - $top_spacing) / $fbc(bank_straps) / 0.48) * 0.48}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# 2P MACROS
# In their native orientation the supply pins run upright on Metal4, so
# Metal5 straps cross them.
define_pdn_grid -name sram_2p -macro -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram_2p -layer Metal5 -width 2.2 -spacing 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_2p -layers {Metal4 Metal5}
add_pdn_connect -grid sram_2p -layers {Metal5 TopMetal1}

# TURNED BANKS
# Turned, a bank's supply pins run across on Metal4, which Metal5 straps
# would only follow. The core's TopMetal1 straps cross the bank instead and
# reach the Metal4 pins through stacked vias.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -orient {R90 R270 MXR90 MYR90} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid bank -layers {Metal4 TopMetal1}

pdngen
