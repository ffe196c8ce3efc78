# Scan flop swap

set block [ord::get_db_block]
set scan_pairs [dict create {*}$scan_flop_pairs]
set scan_enable [$block findNet scan_en]

# Swap each flop for its scan twin
# The twin has two more pins, so each flop is rebuilt under its own name with
# the same connections, and SE joins scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_pairs $master_name]] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach pin {CLK D QN} net $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops"

# Stop on any flop left without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}
