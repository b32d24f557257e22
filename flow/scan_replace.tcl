# Scan replacement

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Find flops clocked on the falling edge, through an inverter on their clock.
# The kit has no falling-edge scan flop, so these stay plain and out of the chains.
proc falling_edge {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the plain flops first, since replacing them changes the instance list
set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![info exists scan_twin([[$inst getMaster] getName])]} continue
  if {[falling_edge $inst]} {
    lappend kept $inst
  } else {
    lappend flops $inst
  }
}
foreach inst $kept {
  puts "kept as a plain flop, falling edge: [$inst getName]"
}

# Swap each flop for its scan twin under the same name, pins and place.
# The enable takes scan_en. The scan data pin stays open until the chains are
# stitched after global placement, because a placeholder wire there would load
# the first stage of every synchronizer.
set count 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr count
}
puts "scan flops: $count replaced"

# Check that the falling-edge flops are the only plain ones left
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])] && ![falling_edge $inst]} {
    error "[$inst getName] is still a plain flop"
  }
}

save_stage 2_scan
