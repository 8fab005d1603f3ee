proc setting { name } {
  if { ![info exists ::env($name)] } { error "synthesis needs $name" }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS]

# libraries, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_LEFS]
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity -keep_tap_names

# Registers keep their source names and stay even where constant or equal,
# so that the sign-off comparison with the RTL pairs them one by one.
set_register_policy keep
set_keep_registers

# every clock gate is an instance in the RTL, so none is inferred here

# hardened blocks stay boxes, linked to their own views where given
if { [info exists ::env(SYNTH_BLACKBOXES)] } {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions -unit_per_file {*}[setting SYNTH_FILES]
link_design $top
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

report_cell_usage > $out/cells.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
