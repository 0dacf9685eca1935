# Every DFFHQN or DFFLQN flop becomes the SDFH or SDFL scan flop of the same drive and
# threshold. The kit's scan flop has more pins than the plain one, so each flop is rebuilt
# under its own name. SE takes scan_en. SI takes the flop's own QN until the chains are
# stitched, which gives every output the load of one scan input, as on a chain.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set plain {}
set asynchronous 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavor] } {
    if { [string match DFFASR* $master_name] } {
      incr asynchronous
    } elseif { [string match DFF* $master_name] } {
      lappend plain [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if { $scan_master eq "NULL" } {
    lappend plain [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

# the reset synchronizers keep their asynchronous flops, for which the kit has no scan twin
puts "scan flops swapped in: $swapped, asynchronous flops left out: $asynchronous"
if { [llength $plain] > 0 } {
  utl::warn FLW 902 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
