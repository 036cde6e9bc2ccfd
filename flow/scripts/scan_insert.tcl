# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_enable] getNet]
if {$enable_net == "NULL"} {
  utl::error FLW 901 "scan_enable drives nothing, so the scan swap has no enable net"
}

# Swap every flop for its scan twin
# ASAP7 has no scan flop with Q, so DFFHQN goes to SDFH and the chains invert.
# A synchronizer's first stage stays a plain flop, so that no chain ends on it.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])stage1(\\?\[\d+\\?\])?(\$|_reg|$)} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master == "NULL"} {
    set scan_master [$db findMaster SDFHx4_ASAP7_75t_${vt}]
  }

  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$region != "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}

# Report what stays outside the chains
utl::info FLW 902 "Scan swap: $swapped flops now scan flops, [llength $kept] synchronizer first stages kept."
foreach name $kept {
  puts "  kept out of scan: $name"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]
      && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::warn FLW 903 "[$inst getName] ([$master getName]) is a register that scan does not reach"
  }
}
