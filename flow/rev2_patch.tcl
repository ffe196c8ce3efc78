# Nephrite-PE revision 2 patch

source flow/load.tcl
set in_dir $flow_dir/eco
set out_dir $flow_dir/rev2
file mkdir $out_dir

# Read the leakage ECO's database, the base of revision 2
read_db $in_dir/$design.odb
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# Put each pin of the edits on its net
# A spare's input leaves its tie net and its open output joins a new net.
# The spares keep dont_touch, which is lifted only while a pin moves.
# Spare flops keep their clock, scan and QN nets and take the names of the
# revision's registers.
set edits [open $out_dir/edits.tsv]
set connected 0
set created 0
foreach line [split [read $edits] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "rev2: no instance $inst_name"
  }
  if {$action eq "rename"} {
    $inst rename $pin
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rev2: $inst_name has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  incr connected
}
close $edits
if {[llength [$block getInsts]] != $cell_count} {
  error "rev2: the cell count went from $cell_count to [llength [$block getInsts]]"
}
puts "rev2: $connected pins connected, $created nets created, $cell_count cells as in the base"

# Save the patched netlist before routing
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
write_verilog -remove_cells [concat [list $tap_cell] [lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] \
  $out_dir/patched.v
puts "rev2: saved $out_dir/patched.odb, .def and .v"
