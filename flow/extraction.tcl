# Nephrite-PE extraction of a routed DEF
#
# The layout tool's own extraction reads 8.7% more capacitance than
# sign-off's, which put the flow's hold at a scan port 1.8 ps and the ECO's
# setup on a lane path 8 ps above sign-off's reading. The routes are
# therefore extracted by OpenROAD from the DEF, as sign-off extracts them
# (flow/extract.tcl), and the SPEF is read back.

proc extract_routes {def_file spef_file} {
  set log_file "[file rootname $spef_file].extract.log"
  file delete -force $spef_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  if {[catch {exec openroad -exit -no_splash -threads 1 -log $log_file flow/extract.tcl >/dev/null 2>@1} message]} {
    error "extraction of $def_file failed, log in $log_file: $message"
  }
  if {![file exists $spef_file] || ![file size $spef_file]} {
    error "extraction of $def_file wrote no SPEF, log in $log_file"
  }
  puts "extraction: $spef_file from $def_file"
}
