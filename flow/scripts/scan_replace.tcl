# ============================================================================
# scan_replace.tcl : swap DFFHQN flops for SDFH scan flops
# ============================================================================

source $::env(PRX_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Group scan enables: pattern of the retiming register, per group
set enable_nets {}
foreach {group pattern} $::env(SCAN_ENABLE) {
  set register [scan_enable_register $pattern]
  dict set enable_nets $group [scan_register_output $register]
  puts "Scan enable of group $group: [$register getName]"
}

# Flops are assigned to groups by instance name; the last group is the default
set group_patterns [env_var_or_empty SCAN_GROUPS]
set default_group [lindex [dict keys $enable_nets] end]

set counts {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?[LR])$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [scan_matches $name $::env(SCAN_EXCLUDE)] } {
    lappend kept $name
    continue
  }

  set group $default_group
  foreach {candidate patterns} $group_patterns {
    if { [scan_matches $name $patterns] } {
      set group $candidate
      break
    }
  }

  # SDFH has the same footprint class, one pin pair more
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D] connect $d_net
  [$scan findITerm CLK] connect $clk_net
  [$scan findITerm QN] connect $qn_net
  [$scan findITerm SE] connect [dict get $enable_nets $group]
  dict incr counts $group
}

# Report
foreach group [dict keys $counts] {
  puts "Scan flops in group $group: [dict get $counts $group]"
}
puts "Flops kept out of the chains: [llength $kept]"
foreach name $kept {
  puts "  $name"
}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] } {
    dict incr others [$master getName]
  }
}
dict for {name count} $others {
  puts "Sequential cells left as they are: $count $name"
}
