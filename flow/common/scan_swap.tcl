# Replaces every plain flop by the scan flop of the same drive and threshold
# (DFFHQNx<n> by SDFHx<n>, both with QN) and ties its scan enable to the scan
# enable port. Instances that match SCAN_EXCLUDE stay plain. The scan inputs
# are left open for the stitch after global placement. Both cells have no
# reset pin, so a flop with an asynchronous reset is never swapped.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan_swap.tcl: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue

  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name"
  }

  # The two masters differ in pins, so the instance is made again under its own
  # name, in its place, on the same nets.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient $orientation
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops, $kept left plain"
