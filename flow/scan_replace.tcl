set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}

# flops in name order, so that each tie serves neighbouring bits of one register
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list [$inst getName] $inst $drive $vt]
  }
}
set flops [lsort -index 0 $flops]

# SI is tied low until the chains are stitched, one tie cell for every 16 flops
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops_per_tie 16
set count 0
foreach entry $flops {
  lassign $entry name old drive vt
  if {$count % $flops_per_tie == 0} {
    set tie_name scan_tie_[expr {$count / $flops_per_tie}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
    $tie setLocation {*}[$old getLocation]
  }

  # the scan twin takes the old name, place and connections
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  $old rename ${name}_replaced
  set new [odb::dbInst_create $block $master $name]
  $new setLocation {*}[$old getLocation]
  $new setOrient [$old getOrient]
  foreach pin {CLK D QN} {
    set net [[$old findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  [$new findITerm SI] connect $tie_net
  odb::dbInst_destroy $old
  incr count
}
global_connect
puts "scan_replace: $count flops replaced, [expr {($count + $flops_per_tie - 1) / $flops_per_tie}] SI ties"
