# one level, or the lanes flat inside the top, at one corner and in one mode
set report_start [clock milliseconds]
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(REPORT_NETLISTS) {
  read_verilog $netlist
}
if { ![link_design -no_black_boxes $::env(REPORT_DESIGN)] } {
  puts "ERROR: $::env(REPORT_DESIGN) does not link: a cell is in no netlist or Liberty file"
  exit 1
}

# parasitics, the lane's for each lane instance
read_spef $::env(REPORT_SPEF)
set partitions {}
if { [info exists ::env(REPORT_PARTITION)] && $::env(REPORT_PARTITION) ne "" } {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(REPORT_PARTITION)" *] { get_full_name $cell }]]
  if { [llength $partitions] == 0 } {
    puts "ERROR: no instance of $::env(REPORT_PARTITION) in $::env(REPORT_DESIGN)"
    exit 1
  }
  foreach instance $partitions {
    read_spef -path $instance $::env(REPORT_PARTITION_SPEF)
  }
}

# annotation
# the SRAMs' port A read data drive nets without loads, which no extraction writes, so only drivers with a load count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stated [dict create]
set listed [dict create unannotated 0 partial 0]
set section ""
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set stated $section $count
    continue
  }
  if { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set stated $section $count
    continue
  }
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver eq "" } {
    set driver [get_ports -quiet $name]
  }
  if { $section eq "" || [llength $driver] != 1 } {
    puts "ERROR: line not understood in the annotation report: $line"
    exit 1
  }
  dict incr listed $section
  set net [get_nets -quiet -of_objects $driver]
  set loads {}
  if { $net ne "" } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if { $section eq "unannotated" && [llength $loads] == 0 } {
    incr unloaded
  } else {
    lappend missing "$section $name"
  }
}
if { [dict size $stated] != 2 || [dict get $stated unannotated] != [dict get $listed unannotated]
     || [dict get $stated partial] != [dict get $listed partial] } {
  puts "ERROR: annotation report not understood: counts $stated, pins listed $listed"
  exit 1
}
puts "annotation: [llength $missing] drivers with loads lack parasitics, $unloaded drivers without loads have none"
if { [llength $missing] } {
  puts [join [lrange $missing 0 19] "\n"]
  exit 1
}

# constraints, after the parasitics, because port budgets count from the clock arrival
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if { [llength $partitions] } {
  source [file join [file dirname [info script]] flat_exceptions.tcl]
}
set_propagated_clock [all_clocks]
