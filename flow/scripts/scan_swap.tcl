# Swap every plain flop for its scan twin
#
# DFFHQNx1..x3 map to SDFHx1..x3 with D, CLK and QN kept, so the function is
# unchanged (SDFH is QN = !D with SE low). DFFHQx4 has Q only, so it becomes
# SDFHx4 with an inverter on QN. SE and SI stay open until the stitch.

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_(SL|L|R)$} $master_name -> negated drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr { $negated == "N" ? "QN" : "Q" }]
  set output_net [[$inst findITerm $output_pin] getNet]
  set module [$inst getModule]

  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan_swap]
  if { $module != [$block getTopModule] } {
    $module addInst $scan_inst
  }
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net

  if { $negated == "N" } {
    if { $output_net != "NULL" } {
      [$scan_inst findITerm QN] connect $output_net
    }
  } else {
    set inverter_master [$db findMaster INVx3_ASAP7_75t_$vt]
    set inverted_net [odb::dbNet_create $block ${name}_scan_qn]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_inv]
    [$scan_inst findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    if { $output_net != "NULL" } {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
utl::report "Scan swap: $swapped flops to SDFH, $inverted with an output inverter, $left plain flops left"
if { $left > 0 } {
  error "plain flops remain after the scan swap"
}
