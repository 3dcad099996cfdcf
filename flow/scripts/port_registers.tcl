# Output registers of a partition in SLVT
#
# A partition's outputs onto the return bus and into the top's release AND
# leave it through three cells: the register (SDFH has QN only), an inverter
# and the port buffer. Their budgets leave about 150 ps from the partition's
# clock reference to the pin (rd_* 991 ps and coll_head_done 1000 ps of the
# 1,176 ps period, after 35 ps of uncertainty), and the three cells take
# 120 to 140 ps at SS, so a register whose leaf the tree clocks 20 ps late
# misses (rd_data -11.4 ps at global route in a trial, coll_head_done -7.6 ps
# at sign-off in release 1.1). The clock-to-output of the register is most of
# that time, so each register that reaches one of these output ports through
# at most two inverters or buffers takes its SLVT twin, which has the same
# footprint. The other outputs have 250 ps or more to spare and keep their
# registers, since SLVT leaks several times more and idle power is near its
# limit. The scan swap must have run: only SDFH registers are swapped.

set block [ord::get_db_block]
set db [ord::get_db]
set port_registers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || ![regexp {^(rd_valid|rd_tag|rd_mask|rd_data|coll_head_done)(\[|$)} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  for { set hop 0 } { $net ne "NULL" && $hop < 3 } { incr hop } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDFHx([1-4])_ASAP7_75t_(L|R)$} $master -> drive vt] } {
      $inst swapMaster [$db findMaster SDFHx${drive}_ASAP7_75t_SL]
      incr port_registers
      break
    }
    if { [regexp {^SDFHx[1-4]_ASAP7_75t_SL$} $master] || ![regexp {^(INV|BUF)} $master] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
utl::report "Port registers: $port_registers output registers swapped to SLVT"
if { $port_registers == 0 } {
  error "no output register found behind the output ports"
}
