source flow/setup.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_enable has no net"
}

# SCAN FLOPS
# scan_replace crashes on this kit, so each plain flop is swapped here. SDFH
# stores !(SE ? SI : D) and has QN alone, like DFFHQN, so D, CLK and QN keep
# their nets. SI takes the flop's own QN until the chains are stitched.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master_name -> edge size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF$edge${size}_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_QN"]
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr replaced
}

# Any sequential cell left without a scan twin would break a chain.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan flop"
  }
}
puts "SCAN $replaced flops replaced"

global_connect
check_supply_pins

write_db $build/scan.odb
