# ============================================================================
# platform.tcl
# Kit files and corners of IHP SG13G2
# ============================================================================

# ----------------------------------------------------------------------------
# Kit folders
# ----------------------------------------------------------------------------

set platform_dir  $::env(PLATFORM_DIR)
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters  {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set site          CoreSite

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

set corner_names  {slow fast typ}
set cell_lib(slow)  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast)  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)   $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_suffix(slow)  slow_1p08V_125C
set sram_suffix(fast)  fast_1p32V_m55C
set sram_suffix(typ)   typ_1p20V_25C

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

set rc_script     $platform_dir/setRC.tcl

# Extraction rules of the kit, which are nominal. The slow corner takes 12%
# more capacitance and the fast one 12% less, the spread of the kit's other
# rule sets.
set rcx_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale(slow)  1.12
set rc_scale(fast)  0.88
set rc_scale(typ)   1.0

# Slew bound of repair at the slow corner, in ns, about a twelfth of the
# core period
set repair_max_slew 0.6

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

# Clock gates and latches are placed only by the netlist and the scan step.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1}

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Decap goes in before detailed routing, where it stays clean of rule M1.b;
# the fill after routing is plain fill cells alone.
set antenna_cell    sg13g2_antennanp
set decap_cells     {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 follow the cells' grid (0.48 um sites, 3.78 um rows), not
# the technology LEF's pitches, which miss the cell pins.
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_top     {TopMetal1 1.46 2.28 TopMetal2 2.0 4.0}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Each flop master and the scan flop with the same reset, drive and outputs.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Cells that the clock tracer passes
# ----------------------------------------------------------------------------

set clock_buffer_cells   {sg13g2_buf_* sg13g2_dlygate*}
set clock_inverter_cells {sg13g2_inv_*}
set tie_high_cell        {sg13g2_tiehi L_HI}
set tie_low_cell         {sg13g2_tielo L_LO}

# Fanout limit of the cell library, which also bounds the scan enable tree
set cell_max_fanout      8
