# ============================================================================
# scan.tcl : scan flop replacement
# ============================================================================

source flow/setup.tcl

# The reset synchronizers' first stages stay plain flops, since a chain
# through them would time an asynchronous input.
set kept [get_cells -hierarchical $::env(SCAN_EXCLUDE)]
set_dont_touch $kept
scan_replace
unset_dont_touch $kept

# Until the chains are stitched, each scan input takes the flop's own output
# and each scan enable a branch of scan_en, so no scan pin is left open.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no scan_en net"
}
set branches [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  set output NULL
  foreach name {Q Q_N} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set output [$pin getNet]
      break
    }
  }
  if {$output eq "NULL"} {
    error "scan: [$inst getName] drives nothing"
  }
  $data connect $output
  dict lappend branches [lindex [split [$inst getName] .] 0] [$inst findITerm SCE]
}

# Scan enable tree: one buffer for each group of flops of one unit. A single
# net to every flop stalls parasitic estimation in timing-driven placement.
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set branch_count 0
dict for {unit pins} $branches {
  for {set first 0} {$first < [llength $pins]} {incr first $::env(SCAN_ENABLE_FANOUT)} {
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$branch_count]
    set net [odb::dbNet_create $block scan_en_branch_$branch_count]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    foreach pin [lrange $pins $first [expr {$first + $::env(SCAN_ENABLE_FANOUT) - 1}]] {
      $pin connect $net
    }
    incr branch_count
  }
}
puts "scan: scan_en drives $branch_count branch buffers"

set plain [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__df*"]
set scan  [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
puts "scan: [llength $scan] scan flops, [llength $plain] plain flops kept"
foreach cell $plain {
  puts "scan: kept [get_full_name $cell] ([get_property $cell ref_name])"
}

write_db $::env(OUTPUT)
