set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks by master and instance name, whose brackets the database keeps escaped
set pattern(template) {fakeram_256x128 {^u_template_bank\\?\[([01])\\?\]\.}}
set pattern(gain) {fakeram7_256x32 {^u_gain_bank\\?\[([01])\\?\]\.}}
set pattern(scale) {fakeram7_256x32 {^u_scale_bank\\?\[([01])\\?\]\.}}
set pattern(hist) {fakeregfile_128x64 {^u_hist_bank\\?\[([01])\\?\]\.}}

set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pair ""
  foreach name [array names pattern] {
    lassign $pattern($name) master_name expression
    if {[$master getName] eq $master_name && [regexp $expression [$inst getName] -> bank]} {
      set pair $name
      break
    }
  }
  if {$pair eq ""} {
    utl::error FLW 911 "macro [$inst getName] of [$master getName] belongs to no bank pair"
  }
  if {[dict exists $found $pair $bank]} {
    utl::error FLW 912 "two macros for bank $bank of the $pair pair"
  }
  dict set found $pair $bank $inst
}

# each pair faces its channel: bank 0 is mirrored so that its pins turn east, bank 1 keeps them west
set columns [dict create {*}$::env(BANK_COLUMNS)]
set channels [dict create {*}$::env(BANK_CHANNELS)]
foreach pair [array names pattern] {
  if {![dict exists $found $pair 0] || ![dict exists $found $pair 1]} {
    utl::error FLW 913 "the $pair pair is not complete"
  }
  set left [expr {$core_left + [dict get $columns $pair]}]
  set width [ord::dbu_to_microns [[[dict get $found $pair 0] getMaster] getWidth]]
  set height [ord::dbu_to_microns [[[dict get $found $pair 0] getMaster] getHeight]]
  # place_macro puts the M4 pins on track, which takes the origin to a multiple of 48 nm, so the
  # flush edge is rounded into the core
  if {$pair eq "template"} {
    set bottom [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
  } else {
    set bottom [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
  }
  place_macro -macro_name [[dict get $found $pair 0] getName] -location [list $left $bottom] -orientation MY
  place_macro -macro_name [[dict get $found $pair 1] getName] \
    -location [list [expr {$left + $width + [dict get $channels $pair]}] $bottom] -orientation R0
}
