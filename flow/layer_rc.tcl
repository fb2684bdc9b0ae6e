# Wire parasitics for estimates
# The platform's values give Metal5 0.086 fF/um, while the extraction of the routed top-flow-22
# gives 0.202 fF/um (a least-squares fit of 15,765 nets' capacitance to their wire length by
# layer). Long nets that cross the SRAM rows run mostly on Metal5, so the flow saw some of them at
# less than half their routed load: in top-flow-22 a sg13g2_a22oi_1 drove 0.157 pF, estimated at
# 0.07 pF, and missed setup by 1.3 ns. The platform's commands are read and each routing layer
# takes the fitted capacitance, with the platform's resistance.
set fitted {Metal2 1.43E-04 Metal3 1.76E-04 Metal4 1.43E-04 Metal5 2.02E-04}
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set commands [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(layer|wire)_rc }]
close $channel

# A caller can set ::layer_rc_scales to a list of corners and capacitance scales (the timing ECO
# estimates its changed nets with sign-off's).
set scales [expr {[info exists ::layer_rc_scales] ? $::layer_rc_scales : {{} 1}}]
foreach {corner scale} $scales {
  foreach command $commands {
    set layer [lindex $command [expr {[lsearch $command -layer] + 1}]]
    if {[lsearch $command -layer] >= 0 && [dict exists $fitted $layer]} {
      lset command [expr {[lsearch $command -capacitance] + 1}] [dict get $fitted $layer]
    }
    if {$corner ne {}} {
      set index [expr {[lsearch $command -capacitance] + 1}]
      if {$index > 0} {
        lset command $index [expr {[lindex $command $index] * $scale}]
      }
      lappend command -corner $corner
    }
    {*}$command
  }
}
