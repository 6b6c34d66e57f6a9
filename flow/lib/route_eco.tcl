# ===========================================================================
# route_eco.tcl  Slew and hold repair on the routed database
# ===========================================================================

# Extraction shows slew and hold misses that the estimates of the earlier
# stages missed. They are repaired here on the routed layout: only new and
# resized cells move, and only their nets are routed again.
source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage 5_3_fix {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/5_4_eco.input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $block_dir/5_4_eco.input.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- Repair ---------------------------------------------------------------
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5

# ---- Scan outputs ---------------------------------------------------------
# The chains are stitched after the ports were buffered, so each scan_out is
# driven straight by the last flop of its chain. It gets its own buffer.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_port"]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$port_master getWidth]))}] \
    [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$port_master getHeight]))}]
  $buffer setPlacementStatus PLACED
}

# ---- Clock leaf drivers ---------------------------------------------------
# Sign-off holds clock pins to 60 ps of slew at the typical corner. A leaf
# buffer that drives a pin above 50 ps at the slow corner is sized up once.
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] <= 50.0} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set bigger [string map {BUFx16f BUFx24 BUFx12f BUFx16f BUFx8 BUFx12f BUFx4 BUFx8} $master]
  if {$bigger ne $master} {
    replace_cell $cell $bigger
    puts "clock driver [get_full_name $cell]: $master to $bigger"
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ---- Reroute --------------------------------------------------------------
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "changed cells: [llength $changed], rerouted nets: [llength $nets]"
global_route -end_incremental
detailed_route -output_drc $block_dir/5_4_eco.drc.rpt -droute_end_iter 8 -verbose 1
puts "router violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
  flow_error "nets left unrouted"
}

# ---- Fill -----------------------------------------------------------------
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement
check_supplies
estimate_parasitics -placement
report_stage 5_4_eco
save_stage 5_4_eco
