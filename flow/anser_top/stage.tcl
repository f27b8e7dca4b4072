# Top stage loading

# Open a stage's database with the cells', memories' and slice's timing views
# of the given corners
proc load_top_stage {stage corners} {
  load_stage $stage $corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $::slice_liberty $corner]
  }
  puts "slice timing from [join [lmap corner $corners {dict get $::slice_liberty $corner}] {, }]"
}

# Read the functional constraints with the scan enable free, so that the
# shift paths get hold repair. Test mode keeps its case analysis: it only
# selects the reset bypass, which never switches in either mode, and freed it
# would time the whole core reset tree from an input port.
proc read_top_constraints {} {
  read_sdc $::sdc_func
  unset_case_analysis [get_ports $::scan_enable_port]

  # Time the scan enable's own paths at the shift period, the only one at which it changes
  set_multicycle_path -setup 10 -from [get_ports $::scan_enable_port]
  set_multicycle_path -hold 9 -from [get_ports $::scan_enable_port]
}
