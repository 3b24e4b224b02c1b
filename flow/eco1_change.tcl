# ============================================================================
# eco1_change.tcl   Change E1 in metal only on the routed release 1.2
# ============================================================================
# Lakeshore-TPG Specification, sections 5.4 and 9.1. Spares of spare_c096,
# spare_c017 and spare_c018 take the replay-number count and STATUS bit 7.
# No cell is added, moved or resized; only the nets whose pins change are
# routed again.
#
# With ECO_SYNTH_NETLIST set, the same change is made at gate level on the
# synthesized netlist of release 1.2, where the spares do not exist yet:
# each is created with its name and cell, flip-flops as DFFHQNx1 on the
# core clock, and inputs left open go to a tie cell of its cluster. That
# netlist is the sign-off's equivalence reference for the changed layout.

set netlist_mode [info exists ::env(ECO_SYNTH_NETLIST)]
if {$netlist_mode} {
  foreach lib $::env(ECO_LIBS) { read_liberty $lib }
  foreach lef $::env(ECO_LEFS) { read_lef $lef }
  read_verilog $::env(ECO_SYNTH_NETLIST)
  link_design $::env(ECO_TOP)
} else {
  read_db $::env(ECO_DB)
}

set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# ----------------------------------------------------------------------------
# Nets of release 1.2
# ----------------------------------------------------------------------------
# Synthesis names these nets, so each is taken by name and then checked
# against the cell that drives it and the register that it reaches. The
# base database is rebuilt exactly, so the names hold.
proc net_of {inst_name pin} {
  set inst [spare_or_cell $inst_name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" && $::netlist_mode && [string match spare_* $inst_name]} {
    set net [odb::dbNet_create $::block ${inst_name}_[string tolower $pin]]
    [$inst findITerm $pin] connect $net
  }
  if {$net eq "NULL"} { utl::error FLW 982 "eco1_change.tcl: $inst_name/$pin is open" }
  return $net
}

# In the netlist, a spare is made on first use.
set spare_masters {dff DFFHQNx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv INVx2_ASAP7_75t_R
                   aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R mux AO22x1_ASAP7_75t_R}
set made {}
proc spare_or_cell {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" && $::netlist_mode && [regexp {^spare_c\d+_([a-z0-9]+)_\d+$} $inst_name -> kind]} {
    set master [[ord::get_db] findMaster [dict get $::spare_masters $kind]]
    set inst [odb::dbInst_create $::block $master $inst_name]
    lappend ::made $inst
    if {$kind eq "dff"} { [$inst findITerm CLK] connect [[[$::block findInst {u_back.u_replay.rst$_DFF_P_}] findITerm CLK] getNet] }
  }
  if {$inst eq "NULL"} { utl::error FLW 981 "eco1_change.tcl: no instance $inst_name" }
  return $inst
}

proc checked_net {name driver master load} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 983 "eco1_change.tcl: no net $name" }
  set found ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set found "[$inst getName] [[$inst getMaster] getName]"
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  # The layout's repairs may have changed the driver's size and flavour.
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $found "" found_cell
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} "$driver $master" "" wanted_cell
  if {$found_cell ne $wanted_cell} { utl::error FLW 984 "eco1_change.tcl: $name is driven by '$found', not '$driver $master'" }
  if {[lsearch -exact $loads $load] < 0} { utl::error FLW 985 "eco1_change.tcl: $name does not reach $load" }
  return $net
}

set replay_counted [checked_net _071295_ _128730_ AND3x1_ASAP7_75t_R _132915_/A1]
set status_n       [checked_net _056496_ _114153_ INVx1_ASAP7_75t_L _123377_/A1]
set read_term      [checked_net _058541_ _116076_ AND3x1_ASAP7_75t_L _117057_/A3]
set reset_n        [net_of {u_back.u_replay.rst$_DFF_P_} QN]
set reset          [checked_net _017010_ _077225_ INVx1_ASAP7_75t_R _091877_/A]
set clear_n        [net_of {u_ring.cmd_clear_counts$_DFF_P_} QN]

# The count's next state, the read multiplexer and the reset inverter
foreach {inst pin net} [list _132915_ A1 $replay_counted _123377_ A1 $status_n \
                             _117057_ A3 $read_term _077225_ A $reset_n] {
  if {[[$block findInst $inst] findITerm $pin] eq "NULL" || [[[$block findInst $inst] findITerm $pin] getNet] ne $net} {
    utl::error FLW 986 "eco1_change.tcl: $inst/$pin is not on [$net getName]"
  }
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
if {!$netlist_mode} { global_route -start_incremental }

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Spares and their nets keep dont_touch; it is lifted for the edit only.
proc connect {inst_name pin net} {
  set inst [spare_or_cell $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
}

proc output_net {inst_name pin name} {
  set net [odb::dbNet_create $::block $name]
  connect $inst_name $pin $net
  return $net
}

# Freed entries in spare_c096, all nine low
set freed_n {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend freed_n [net_of "u_back.u_replay.freed_entries\\\[$bit\\\]\$_DFF_P_" QN]
}

set freed01 [output_net spare_c096_nand2_0 Y eco1_freed01]
connect spare_c096_nand2_0 A [lindex $freed_n 0]
connect spare_c096_nand2_0 B [lindex $freed_n 1]

set freed23 [output_net spare_c096_nand2_1 Y eco1_freed23]
connect spare_c096_nand2_1 A [lindex $freed_n 2]
connect spare_c096_nand2_1 B [lindex $freed_n 3]

# The AOI22 is a NAND2 with its B pins left on the tie cell.
set freed45 [output_net spare_c096_aoi22_0 Y eco1_freed45]
connect spare_c096_aoi22_0 A1 [lindex $freed_n 4]
connect spare_c096_aoi22_0 A2 [lindex $freed_n 5]

set freed67 [output_net spare_c096_oai22_0 Y eco1_freed67]
connect spare_c096_oai22_0 A1 [lindex $freed_n 6]
connect spare_c096_oai22_0 A2 [lindex $freed_n 6]
connect spare_c096_oai22_0 B1 [lindex $freed_n 7]
connect spare_c096_oai22_0 B2 [lindex $freed_n 7]

set none0123 [output_net spare_c096_nor2_0 Y eco1_freed_none0123]
connect spare_c096_nor2_0 A $freed01
connect spare_c096_nor2_0 B $freed23

set none4567 [output_net spare_c096_nor2_1 Y eco1_freed_none4567]
connect spare_c096_nor2_1 A $freed45
connect spare_c096_nor2_1 B $freed67

set none07 [output_net spare_c096_mux_0 Y eco1_freed_none07]
connect spare_c096_mux_0 A1 $none0123
connect spare_c096_mux_0 A2 $none4567

set progress [output_net spare_c017_nand2_1 Y eco1_progress]
connect spare_c017_nand2_1 A $none07
connect spare_c017_nand2_1 B [lindex $freed_n 8]

# Replay start, registered in spare_c096
set started_n [net_of spare_c096_dff_0 QN]
connect spare_c096_dff_0 D $replay_counted

set started [output_net spare_c096_inv_0 Y eco1_replay_started]
connect spare_c096_inv_0 A $started_n

# Count in spare_c017
set count0_n [net_of spare_c017_dff_0 QN]
set count1_n [net_of spare_c017_dff_1 QN]

set base0 [output_net spare_c017_nor2_0 Y eco1_replay_num_base0]
connect spare_c017_nor2_0 A $count0_n
connect spare_c017_nor2_0 B $progress

set base1 [output_net spare_c017_nor2_1 Y eco1_replay_num_base1]
connect spare_c017_nor2_1 A $count1_n
connect spare_c017_nor2_1 B $progress

set next0 [output_net spare_c017_xor2_0 Y eco1_replay_num_next0]
connect spare_c017_xor2_0 A $started
connect spare_c017_xor2_0 B $base0

set data0 [output_net spare_c017_mux_0 Y eco1_replay_num_d0]
connect spare_c017_mux_0 A1 $next0
connect spare_c017_mux_0 A2 $reset_n
connect spare_c017_dff_0 D $data0

set carry_n [output_net spare_c017_nand2_0 Y eco1_replay_num_carry_n]
connect spare_c017_nand2_0 A $started
connect spare_c017_nand2_0 B $base0

set carry [output_net spare_c017_inv_0 Y eco1_replay_num_carry]
connect spare_c017_inv_0 A $carry_n

set base1_n [output_net spare_c017_inv_1 Y eco1_replay_num_base1_n]
connect spare_c017_inv_1 A $base1

set next1_n [output_net spare_c017_aoi22_0 Y eco1_replay_num_next1_n]
connect spare_c017_aoi22_0 A1 $base1
connect spare_c017_aoi22_0 A2 $carry_n
connect spare_c017_aoi22_0 B1 $base1_n
connect spare_c017_aoi22_0 B2 $carry

set data1 [output_net spare_c017_oai22_0 Y eco1_replay_num_d1]
connect spare_c017_oai22_0 A1 $next1_n
connect spare_c017_oai22_0 A2 $reset
connect spare_c017_oai22_0 B1 $next1_n
connect spare_c017_oai22_0 B2 $reset
connect spare_c017_dff_1 D $data1

# Status flag and read term in spare_c018
set flag_n [net_of spare_c018_dff_0 QN]

set flag [output_net spare_c018_inv_0 Y eco1_stat_rollover]
connect spare_c018_inv_0 A $flag_n

set hold_n [output_net spare_c018_aoi22_0 Y eco1_stat_rollover_next_n]
connect spare_c018_aoi22_0 A1 $carry
connect spare_c018_aoi22_0 A2 $base1
connect spare_c018_aoi22_0 B1 $flag
connect spare_c018_aoi22_0 B2 $clear_n

set data2 [output_net spare_c018_nor2_0 Y eco1_stat_rollover_d]
connect spare_c018_nor2_0 A $hold_n
connect spare_c018_nor2_0 B $reset
connect spare_c018_dff_0 D $data2

set status [output_net spare_c018_inv_1 Y eco1_status_decode]
connect spare_c018_inv_1 A $status_n

set read_n [output_net spare_c018_nand2_0 Y eco1_status7_n]
connect spare_c018_nand2_0 A $status
connect spare_c018_nand2_0 B $flag

set read_term_new [output_net spare_c018_mux_0 Y eco1_status7_term]
connect spare_c018_mux_0 A1 $read_term
connect spare_c018_mux_0 A2 $read_n
connect _117057_ A3 $read_term_new

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco1_change.tcl: 28 spares taken into use, %d nets routed again: %s" \
  [dict size $touched] [lsort [dict keys $touched]]]

# The gate-level netlist, with the open inputs of the new cells tied low
if {$netlist_mode} {
  foreach inst $made {
    regexp {^(spare_c\d+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      set low [$block findNet ${cluster}_low_0]
      if {$low eq "NULL"} {
        set low [odb::dbNet_create $block ${cluster}_low_0]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${cluster}_tie_0]
        [$tie findITerm L] connect $low
      }
      $iterm connect $low
    }
  }
  write_verilog $::env(ECO_OUT)
  puts [format "eco1_change.tcl: %d cells made in the synthesized netlist" [llength $made]]
  exit 0
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_DRC)] > 0} { utl::error FLW 988 "eco1_change.tcl: the router left faults, see $::env(ECO_DRC)" }

write_db $::env(ECO_OUT)
