# Libraries of one corner: the cells at every threshold voltage and the macros

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} { error "unknown corner $corner" }
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set conditions [dict get {slow {SS, 0.63 V, 100 C} typical {TT, 0.70 V, 25 C} fast {FF, 0.77 V, 0 C}} $corner]

foreach flavour {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
}

# The counter, FIFO and profile macros have a typical view only, at every corner.
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
