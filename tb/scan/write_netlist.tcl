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

write_verilog $::env(NETLIST)
