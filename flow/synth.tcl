yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est
set scratch $build/synth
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

# slow corner, lvt only
# abc reads no gzip, so the cell views are unpacked into the build area
set liberty {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set target $scratch/asap7sc7p5t_$name.lib
  if {![file exists $target]} {
    exec gzip -dc $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz > $target
  }
  lappend liberty $target
}
set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend liberty $sequential

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* ASYNC*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach file $liberty {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $file
}
foreach macro {fakeram7_256x32 fakeram7_128x64} {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $platform/lib/NLDM/$macro.lib
}

# elaborate
read_slang --keep-hierarchy --top rate_est {*}$sources
hierarchy -check -top rate_est

# unpacked arrays become one register per element before the generic passes, so that a register
# keeps the RTL's name (element index, then bit) and is not merged into a wider word
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis, one module at a time so that every cell keeps its unit's prefix
synth -top rate_est -noabc
opt_clean -purge

# register names follow their outputs
splitnets
yosys rename -wire t:*DFF*

# flops: DFFHQN only, since DFFHQx4 has no scan twin
dfflibmap -liberty $sequential {*}$dont_use_args
opt

# flat before mapping, so that ABC takes the inverter after each QN into the logic it feeds
# across unit boundaries; registers, clock gates and macros keep their unit's name
flatten

# map for delay at the clock period
set constraints $scratch/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}

# ABC's default script for a delay target, less its fan-out buffering, which placement repairs anyway;
# the target is written out, since ABC reads the script file as it stands
set script $scratch/abc.script
set channel [open $script w]
puts $channel "strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf -D 889; &put; upsize -D 889; dnsize -D 889; stime -p"
close $channel
abc -D 889 -script $script -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# flat netlist
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert
tee -q -o $build/1_synth.area stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# cells per unit instance; mapped logic has no unit name and counts as flat
set counts [dict create]
set channel [open $build/1_synth.v]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+|fakeram\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  if {[regexp {^(BUF|TIEHI|TIELO)} $cell]} {
    set kind other
  } elseif {[string match fakeram* $cell]} {
    set kind macro
  } elseif {[regexp {^(DFF|ICG)} $cell]} {
    set kind registers
  } else {
    set kind logic
  }
  set parts [split $name .]
  set unit [expr {[string match _* $name] ? "flat" : "top"}]
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
    if {[string match g_* $unit]} {
      set unit [join [lrange $parts 0 1] .]
    }
  }
  dict incr counts $unit,$kind
  dict incr counts total,$kind
}
close $channel
set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set channel [open $build/1_synth.stat w]
puts $channel [format "%-22s %9s %8s %8s %6s" unit registers logic other macros]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
  set row {}
  foreach kind {registers logic other macro} {
    lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
  }
  puts $channel [format "%-22s %9d %8d %8d %6d" $unit {*}$row]
}
close $channel
