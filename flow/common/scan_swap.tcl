# Every flop takes its scan twin, and every clock gate with a test pin is
# opened by scan_en. Scan data pins stay open until the chains are stitched
# after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 810 "scan_en has no net in [$block getName]"
}

# the twin has two more pins, so the flop is rebuilt in place under its name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(dfrbpq?)_([0-9]+)$} $name -> kind size] } {
    continue
  }
  set twin [$db findMaster sg13g2_s${kind}_$size]
  if { $twin == "NULL" } {
    utl::error FLW 811 "no scan flop for $name"
  }
  set pins {}
  foreach term [$inst getITerms] {
    if { [$term getNet] != "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND} } {
      lappend pins [[$term getMTerm] getName] [$term getNet]
    }
  }
  set instance [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $instance]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# test-enabled clock gates, known by their pins
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] == "NULL" || [$master findMTerm SCE] == "NULL" } {
    continue
  }
  set test [$inst findITerm SCE]
  $test disconnect
  $test connect $scan_enable
  incr gates
}

# tie cells left without a load after the move
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  set net "NULL"
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      set net [$term getNet]
    }
  }
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

utl::info FLW 812 "scan swap: $swapped flops, $gates clock gates opened by scan_en"
