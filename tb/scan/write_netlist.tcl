# ===========================================================================
# write_netlist.tcl  Stage netlist for scan simulation
# ===========================================================================

source $::env(TECH_DIR)/kit.tcl
set_thread_count 2

# The database holds the slice master of the cluster, so no views are read.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# ---- Nets named after ports ------------------------------------------------
# Stitching moves scan_out[32] of the cluster off its tie net, which keeps the
# port's name. The writer would print that net as the port bit and short the
# tie cell to the chain, so such a net is renamed here, in this session only.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$block findNet $name]
  set own  [$bterm getNet]
  if {$net eq "NULL" || ($own ne "NULL" && [$net getId] == [$own getId])} {
    continue
  }
  set base [string map {[ _ ] {}} $name]_net
  set free $base
  for {set n 1} {[$block findNet $free] ne "NULL"} {incr n} {
    set free ${base}_$n
  }
  $net rename $free
  puts "SCAN-NETLIST net $name is not on port $name, renamed $free ([llength [$net getITerms]] pins)"
}

# ---- Nets named after instances ------------------------------------------------
# Clock tree synthesis gives its delay buffers ahead of the slice clock pins
# (u_slice0_clk_delay0) the name of the net they drive. Verilog keeps nets and
# instances in one name space, so the net is renamed.
set shared {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set free ${name}_net
  for {set n 1} {[$block findNet $free] ne "NULL" || [$block findInst $free] ne "NULL"} {incr n} {
    set free ${name}_net_$n
  }
  $net rename $free
  lappend shared $name
}
if {[llength $shared] > 0} {
  puts "SCAN-NETLIST [llength $shared] nets share an instance name, renamed <name>_net (first [lindex $shared 0])"
}

write_verilog $::env(NETLIST)
