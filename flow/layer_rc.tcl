# Wire parasitics for estimates, by corner
# Sign-off extracts with the flow's rules and then scales wire capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one. On top-flow-20 the flow's nominal figures read setup up to
# 0.49 ns better than sign-off at slow, and hold up to 0.10 ns better at fast. The platform's
# layer values are read here and set again for each corner with sign-off's scale, so that every
# estimate and repair sees the corner as sign-off does.
set scales [dict create slow 1.12 fast 0.88 typ 1.0]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set commands [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(layer|wire)_rc }]
close $channel

if {![info exists ::env(CORNERS)] || $::env(CORNERS) eq ""} {
  utl::error FLW 940 "Layer parasitics by corner need CORNERS."
}
foreach name $::env(CORNERS) {
  set scale [expr {[dict exists $scales $name] ? [dict get $scales $name] : 1.0}]
  foreach command $commands {
    set index [lsearch $command -capacitance]
    if {$index >= 0} {
      lset command [expr {$index + 1}] [expr {[lindex $command [expr {$index + 1}]] * $scale}]
    }
    {*}$command -corner $name
  }
}
