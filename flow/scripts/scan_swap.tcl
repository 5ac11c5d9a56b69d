source $::env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port $::env(SCAN_ENABLE_PORT) has no net"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# every edge-triggered flop without asynchronous pins gets its scan twin; the
# twins have QN only, so a flop with Q gets an inverter behind it
set swapped 0
set inverters 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])(_ASAP7_75t_[A-Z]+)$} $master -> edge inverted drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master"
  }
  set name [$inst getName]
  set data [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set output [pin_net $inst [expr {$inverted eq "N" ? "QN" : "Q"}]]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  connect_pin $flop D $data
  connect_pin $flop CLK $clock
  connect_pin $flop SE $scan_enable
  if {$inverted eq "N"} {
    connect_pin $flop QN $output
  } else {
    set inverse [odb::dbNet_create $block ${name}_qn]
    connect_pin $flop QN $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2${flavor}] ${name}_q]
    connect_pin $inverter A $inverse
    connect_pin $inverter Y $output
    incr inverters
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, $inverters inverters added"

save_stage
