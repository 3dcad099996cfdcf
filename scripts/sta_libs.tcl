# Liberty of one corner ($corner_code SS, FF or TT) as the flow reads it, for sta
#
# The platform's message suppressions are written for openroad, so they are
# repeated here. The SRAM has a typical view only.

suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib
