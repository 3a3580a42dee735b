yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set scratch $build/enables
file mkdir $scratch

# sources
if {[file exists design.json]} {
  package require json
  set channel [open design.json]
  set sources [dict get [json::json2dict [read $channel]] files]
  close $channel
} else {
  set sources [lsort [glob rtl/*.sv]]
}

# cells and macros as black boxes
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
}
read_liberty -lib -ignore_miss_dir -setattr liberty_cell $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram7_256x32 fakeram7_128x64} {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $platform/lib/NLDM/$macro.lib
}

# elaborate as for synthesis
read_slang --keep-hierarchy --top rate_est {*}$sources
hierarchy -check -top rate_est
yosys proc
memory_collect
memory_map
opt_clean
synth -top rate_est -noabc
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*
flatten

# registers before flop mapping
set dump $scratch/flops.il
tee -q -o $dump dump {t:$_*DFF*}

set groups [dict create]
set stems [dict create]
set flops 0
set enabled 0
set expected 0
set channel [open $dump]
set cell {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*cell\s+\$_(\S+)_\s+(\S+)$} $line -> type name]} {
    incr flops
    set cell {}
    if {[regexp {^(DFFE|SDFFE|SDFFCE|ALDFFE|DFFSRE)_} $type]} {
      set cell [string trimleft $name \\]
      incr expected
      set polarity [expr {[string index $type end] eq "N" ? "!" : ""}]
    }
    continue
  }
  if {$cell eq {} || ![regexp {^\s*connect\s+\\E\s+(.+)$} $line -> enable]} {
    continue
  }
  set path [regsub {\$.*$} $cell {}]
  set dot [string last . $path]
  set unit [expr {$dot < 0 ? "top" : [string range $path 0 [expr {$dot - 1}]]}]
  set stem [regsub -all {\[[^\]]*\]} [string range $path [expr {$dot + 1}] end] {}]
  set key [list $unit $polarity[string trimleft [string trim $enable] \\]]
  dict incr groups $key
  if {![dict exists $stems $key $stem]} {
    dict set stems $key $stem 0
  }
  dict set stems $key $stem [expr {[dict get $stems $key $stem] + 1}]
  incr enabled
  set cell {}
}
close $channel
if {$enabled == 0 || $enabled != $expected} {
  error "$dump: $expected enabled registers, $enabled enable pins read"
}

# groups, largest first
set rows {}
dict for {key bits} $groups {
  lappend rows [list $bits {*}$key]
}
set rows [lsort -integer -decreasing -index 0 $rows]
set report $build/enables.rpt
set channel [open $report w]
puts $channel [format "%6s  %-28s %-44s %s" bits unit registers enable]
foreach row $rows {
  lassign $row bits unit enable
  set names [dict keys [lsort -stride 2 -index 1 -integer -decreasing [dict get $stems [list $unit $enable]]]]
  if {[llength $names] > 4} {
    set names [concat [lrange $names 0 2] "and [expr {[llength $names] - 3}] more"]
  }
  puts $channel [format "%6d  %-28s %-44s %s" $bits $unit [join $names " "] $enable]
}

# groups wide enough to pay for a clock gate
set wide {}
foreach row $rows {
  if {[lindex $row 0] >= 16} {
    lappend wide [lindex $row 0]
  }
}
puts $channel [format "%6d  bits in %d groups of 16 bits or more" [tcl::mathop::+ 0 {*}$wide] [llength $wide]]
puts $channel [format "%6d  bits with enable in %d groups, of %d flops" $enabled [llength $rows] $flops]
close $channel

set channel [open $report]
set lines [split [string trimright [read $channel]] \n]
close $channel
puts [join [lrange $lines 0 15] \n]
puts [join [lrange $lines end-1 end] \n]
