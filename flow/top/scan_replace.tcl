# Scan flops
# scan_replace crashes on this kit once the power grid exists, so the flops are swapped here.
scan_replace

# Synchronizers stay plain flops
# Both stages of every thc_sync2, the reset synchronizer's included, go back to their plain
# masters and stay off the chains. A chain through them would load a possibly metastable
# stage, and one ending on a first stage fails the crossing check.
set block [ord::get_db_block]
set db [ord::get_db]
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || ![regexp {(_sync|u_release)\.(stage1|stage2|data_out)\$} $name]} {
    continue
  }
  set plain [$db findMaster [regsub {^sg13g2_s} [$master getName] sg13g2_]]
  if {$plain eq "NULL"} {
    utl::error FLW 910 "No plain master for $name ([$master getName])."
  }

  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $plain $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr restored
}
puts "Synchronizer flops kept off the chains: $restored"
