# Chain ports and net tracing shared by the scan stitch and the reorder
# after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_ports [dict get {
  bank_pair {clk {0 1}}
  eu_regfile {clk {16 17 18 19} hclk {20}}
} $::env(LEVEL)]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_source { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [$port getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm A]
    }
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      return "[[$inst getMaster] getName]:[$inst getName]"
    }
    set net [$clock_pin getNet]
  }
  return "too deep:[$net getName]"
}

# The net that a port's loads hang on, behind its port buffer if it has one.
proc port_load_net { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

