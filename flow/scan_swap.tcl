# Scan flip-flops in place of the plain ones

# The ASAP7 scan flip-flop (SDFH for rising, SDFL for falling edge) has the plain flip-flop's CLK, D
# and QN plus SE and SI. The new cell takes the old one's name and nets; SE goes to the scan enable
# now, SI stays open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFF* $master_name] } {
    continue
  }
  if { ![regexp {^DFF([HL])QN(x[0-9]+)_(.*)$} $master_name -> edge drive library] } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_$library]
  if { $twin == "NULL" } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if { $refused != {} } {
  utl::error FLW 921 "[llength $refused] flip-flops have no scan twin: [lrange $refused 0 9]"
}
utl::info FLW 922 "Swapped $swapped flip-flops for scan flip-flops."
