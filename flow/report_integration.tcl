# Figures of the integration notes for one mode and one corner, in a session of its own:
# clock arrival from the clk pin at the registers, the port registers and the SRAM clock pins,
# and the worst slack of each port group against its budget, with the worst slacks of the block.
#   INT_MODE    func or shift
#   INT_CORNER  slow, fast or typical (SS, FF or TT)
#   INT_DRIVER  sdc (the constraints' driver on every input) or ideal (no driver: the clock rows only)
#   INT_DB, INT_SPEF  the routed database and its parasitics (build/rate_est/6_final.odb and .spef)
#   INT_REPORT  the report file
#   INT_REGISTERS  the register count that the database must hold (12985)
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est

proc fail {message} {
  puts stderr "report_integration: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting INT_MODE func]
set corner [setting INT_CORNER slow]
set driver [setting INT_DRIVER sdc]
set database [setting INT_DB $build/6_final.odb]
set spef [setting INT_SPEF $build/6_final.spef]
set report_file [setting INT_REPORT $build/integration_${mode}_${corner}_$driver.rpt]
if {$mode ni {func shift} || $corner ni {slow fast typical} || $driver ni {sdc ideal}} {
  fail "INT_MODE '$mode', INT_CORNER '$corner' or INT_DRIVER '$driver' is not known"
}
foreach file [list $database $spef constraints/$mode.sdc flow/report_clock.tcl] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}

# one corner a session, so that no arrival mixes two corners
set process [dict get {slow SS fast FF typical TT} $corner]
define_corners $corner
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
if {$driver eq "ideal"} {
  # the inputs without the constraints' driver, as a strong chip driver sees them
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "cannot read constraints/$mode.sdc: $message"
}
source flow/report_clock.tcl

set lines {}
lappend lines "mode $mode, corner $corner ($process), input driver $driver, database $database, parasitics $spef"

# clock arrival: the mean of the early and the late arrival at each clock pin, with the constraints' derates
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}
proc summary {values} {
  if {![llength $values]} {
    fail "an empty group of clock pins"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}
set ports [port_registers]
set registers {}
set port_values {}
set srams {}
set sram_names {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match SDFH* $master] && ![string match spare_* [get_full_name $inst]]} {
    set pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
    if {[llength $pin] != 1} {
      fail "register [get_full_name $inst] has [llength $pin] clock pins"
    }
    set value [arrival $pin]
    lappend registers $value
    if {[dict exists $ports [string map {\\ ""} [get_full_name $inst]]]} {
      lappend port_values $value
    }
  } elseif {[string match fakeram7_* $master]} {
    set value [arrival [get_pins -of_objects $inst -filter "name == clk"]]
    lappend srams $value
    lappend sram_names [list [get_full_name $inst] $value]
  }
}
if {[llength $registers] != [setting INT_REGISTERS 12985] || [llength $srams] != 19 || [dict size $ports] != [llength $port_values]} {
  fail "found [llength $registers] registers, [llength $srams] SRAM clock pins and [llength $port_values] of [dict size $ports] port registers"
}
lappend lines [format "%-16s %6s %8s %8s %8s %8s" "clock pins" count min mean max spread]
foreach {label values} [list registers $registers "port registers" $port_values "SRAM clock pins" $srams] {
  lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $label {*}[summary $values]]
}
set mean [lindex [summary $registers] 2]
set offset 0.0
foreach value $port_values {
  set offset [expr {max($offset, abs($value - $mean))}]
}
lappend lines [format "port registers from the register mean: %.1f ps at most" $offset]
foreach entry [lsort -real -index 1 $sram_names] {
  lappend lines [format "SRAM clock pin %-44s %8.1f" {*}$entry]
}

if {$driver eq "sdc"} {
  # the worst slack of each port group, setup and hold, against the mode's budgets
  set groups {
    {map inputs} in {map_valid map_tag* map_index*}
    {pal inputs} in {pal_*}
    {bv inputs} in {bv_*}
    {res ready inputs} in {res_map_ready res_color_ready res_bv_ready}
    {ready outputs} out {map_ready pal_ready bv_ready}
    {res_map outputs} out {res_map_*}
    {res_color outputs} out {res_color_*}
    {res_bv outputs} out {res_bv_*}
    {reg inputs} in {reg_req reg_write reg_addr* reg_wdata*}
    {reg outputs} out {reg_ack reg_rdata*}
    {rst_n} in {rst_n}
    {scan_en} in {scan_en}
    {scan_in} in {scan_in*}
    {scan_out} out {scan_out*}
  }
  lappend lines [format "%-18s %5s %10s %10s  %s" group ports setup hold "worst setup port, worst hold port"]
  foreach {label direction patterns} $groups {
    set objects [get_ports -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]" $patterns]
    if {![llength $objects]} {
      fail "no port in group $label"
    }
    set row {}
    foreach side {max min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        lappend row "not timed" ""
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set port [get_full_name [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
      lappend row [format %.1f $slack] $port
    }
    lappend lines [format "%-18s %5d %10s %10s  %s, %s" $label [llength $objects] [lindex $row 0] [lindex $row 2] [lindex $row 1] [lindex $row 3]]
  }
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    lappend lines [format "worst %s slack of the block: %.2f ps, %s to %s" [dict get {max setup min hold} $side] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
