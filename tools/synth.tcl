# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================

set top        [lindex $argv 0]
set netlist    [lindex $argv 1]
set report_dir [lindex $argv 2]
set sdc        [lindex $argv 3]
set boxes      {}
set sources    {}
for {set index 4} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-blackbox"} {
    lappend boxes [lindex $argv [incr index]]
  } else {
    lappend sources $word
  }
}

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells first, since the first library sets the units. The
# 512-entry derivative names its own macros in SRAM_LIBS.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(SRAM_LIBS)]} {
  set sram_libs $::env(SRAM_LIBS)
} else {
  set sram_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
}
foreach lib $sram_libs {
  read_liberty $lib
}

# Without the technology LEF the library's wire load model is used, which
# more than doubles the estimated wire load of a large IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops come from scan insertion, latches and clock gates only from the
# RTL's own instances, and physical-only cells from the layout.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 4

# Sign-off matches registers by name against the RTL and cannot follow a
# register that was dropped, merged or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A level built on hardened blocks gives each cell its unit's path as a name
# prefix, so the layout can fence the units. Logic is still optimized across
# the unit borders.
if {[llength $boxes] > 0} {
  set_keep_hierarchy -all -across
}

set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Synthesis keeps no margin of its own. A late derate 5% above the layout's
# leaves room for placement, the clock tree and routing.
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A slice's outline is frozen and its starting utilization is held to
# 52 +- 1%, so slices get the longest search for area at the same clock. The
# layout keeps the netlist's fanout trees, so they are built to stay
# (hand_over 0) and not as buffers for placement to build anew. The top stays
# at the default, since revision 2's patch finds its probe nets in the top's
# netlist by function.
set effort medium
if {[llength $boxes] == 0} {
  set_layout_estimate -figures {hand_over 0}
  set effort max
}

# A mutant proof compares two netlists built alike, so it asks for a
# shorter run (SYNTH_EFFORT).
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}

synthesize -effort $effort -stages $report_dir/stages

write_netlist -flat -paths $netlist

# Reports at the layout's own derate
set_timing_derate -late 1.05 -cell_delay

report_results                           > $report_dir/results.txt
report_estimate -path_count 4            > $report_dir/estimate.txt
report_checks -path_count 20 -format end > $report_dir/paths.txt
report_cell_usage                        > $report_dir/cells.txt

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set counts [dict create cells 0 buffers 0 ties 0 macros 0 registers 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_macro] || [lsearch -exact $boxes $master] >= 0} {
    dict incr counts macros
  }
  if {[string match sg13g2_df* $master]} {
    dict incr counts registers
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]

set report [open $report_dir/counts.txt w]
puts $report "top          $top"
puts $report "cells        [dict get $counts cells]"
puts $report "buffers      [dict get $counts buffers]"
puts $report "ties         [dict get $counts ties]"
puts $report "logic_cells  $logic"
puts $report "macros       [dict get $counts macros]"
puts $report "registers    [dict get $counts registers]"
puts $report "worst_slack  [format %.3f [worst_slack -max]]"
close $report
