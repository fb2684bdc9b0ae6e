# Placed tile against one mode's constraints
# Each section below is bracketed by marker lines, which check_place.sh reads.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(TILE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

puts "==== begin sdc $::env(TILE_CHECK_SDC)"
read_sdc $::env(TILE_CHECK_SDC)
puts "==== end sdc"

puts "==== begin constrained"
estimate_parasitics -placement
check_setup -verbose
puts "==== end constrained"

puts "==== begin placement"
puts "placement violations [check_placement -verbose]"
puts "==== end placement"

# Every supply pin on a supply net of its kind, and each net in one piece
puts "==== begin supply"
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
puts "unconnected supply pins $open"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "==== end supply"
puts "==== done"
