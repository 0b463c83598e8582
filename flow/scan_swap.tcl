# Plain flops become scan flops of the same drive and threshold. The scan
# pins stay open here and are joined into chains after global placement.
lassign $scan_flop_map plain_prefix scan_prefix
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${plain_prefix}* $master_name]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster [string map [list $plain_prefix $scan_prefix] $master_name]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# a flop of another kind would be left out of every chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set master_name [$master getName]
    if {![string match ${plain_prefix}* $master_name] && ![string match ${scan_prefix}* $master_name]
        && ![string match ICG* $master_name]} {
      error "flop [$inst getName] of $master_name has no scan twin"
    }
  }
}
puts "scan swap: $swapped flops swapped, $kept kept out of scan"
