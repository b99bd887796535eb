# ----------------------------------------------------------------------------
# scan_swap.tcl  replace plain flops by scan flops
# ----------------------------------------------------------------------------

# The kit's scan flop SDFH has an inverting output like DFFHQN, and with SE
# low QN is !D for both, so the swap keeps the function. In shift every stage
# inverts (QN = !SI), which the chain flush allows for. SI stays open until
# the chains are stitched by location after global placement.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "No scan flop for $name."
  }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  utl::error FLW 904 "$plain flops have no scan twin."
}
utl::report "Scan swap: $swapped flops replaced by SDFH"
