# Nephrite-PE final views

source flow/settings.tcl
set out_dir $flow_dir/final
file mkdir $out_dir

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Read the routed copy
read_db $out_dir/routed.odb
set taps [count_cells TAPCELL*]

# Fill every row with plain filler of each Vt
# Decap cells are left out, because cells added after routing can break
# spacing to the wires. A row of one Vt takes only that Vt's filler.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Check that the taps are kept
if {[count_cells TAPCELL*] != $taps} {
  error "final: tap cells went from $taps to [count_cells TAPCELL*]"
}
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# Save the final views
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "final: $taps taps, [count_cells FILLER*] fill cells, [llength [[ord::get_db_block] getInsts]] cells"
puts "final: saved $out_dir/$design.odb and $out_dir/$design.def"
