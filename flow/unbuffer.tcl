# synthesis buffers
# Global placement removes the buffers that synthesis inserted and buffers
# again from placed loads, so they are removed here already and the floorplan
# holds the netlist that is placed. The lclk root is a buffer of the clock
# structure and stays.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  if {[string match {u_clkgen[./]*u_lclk_root} [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 1} {
  error "unbuffer: found [llength $roots] lclk root buffers, expected one"
}
set root [lindex $roots 0]
$root setDoNotTouch 1
remove_buffers
$root setDoNotTouch 0
