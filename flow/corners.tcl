# slow corner for setup, fast corner for hold, LVT and SLVT cell views and the SRAM views in both;
# the platform's wire estimates, with the clock tree's wires on M5
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
