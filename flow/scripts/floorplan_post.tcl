# Scan flops and constraint check

source $::env(FLOW_SCRIPTS)/flow_checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Replace every flop by its SDFH scan twin. The flow's scan_replace does not
# serve this kit, so each instance is rebuilt under its own name with D, CLK
# and QN moved over, SE on scan_en and SI on D until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "scan: $master_name at [$inst getName] has no SDFH twin"
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__plain
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 [$inst getModule]]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr replaced
}
puts "scan: replaced $replaced flops by SDFH"

# fail on a constraint that matches nothing
flow_check_constraints $::env(FUNC_SDC)
