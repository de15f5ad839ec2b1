# each view read back in OpenSTA alone
foreach view $::env(HANDOFF_VIEWS) {
  if {[catch {read_liberty $view} message]} {
    puts "handoff read-back: FAIL, $view: $message"
    exit 1
  }
  set library [file rootname [file tail $view]]
  set cell [get_lib_cells -quiet $library/$::env(HANDOFF_DESIGN)]
  if {$cell eq ""} {
    puts "handoff read-back: FAIL, no cell $::env(HANDOFF_DESIGN) in library $library"
    exit 1
  }
  puts "handoff read-back: $library/$::env(HANDOFF_DESIGN), [llength [get_lib_pins -quiet $library/$::env(HANDOFF_DESIGN)/*]] ports and buses"
}
puts "handoff read-back: PASS"
