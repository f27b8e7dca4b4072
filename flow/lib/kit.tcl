# ASAP7 views by corner

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_process {slow SS fast FF typical TT}
set kit_cell_suffix {LVT L RVT R SLVT SL}

# List the standard-cell Liberty files of one corner
proc kit_cell_liberty {corner flavours} {
  set process [dict get $::kit_process $corner]
  set files {}
  foreach flavour $flavours {
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  return $files
}

# List the macros' Liberty files, which exist at the typical corner only
proc kit_macro_liberty {macros} {
  set files {}
  foreach macro $macros {
    lappend files $::kit_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Read the technology, cell and macro abstracts
proc read_kit_lefs {flavours macros} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    set suffix [dict get $::kit_cell_suffix $flavour]
    read_lef $::kit_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $::kit_dir/lef/$macro.lef
  }
}

# Read the timing views of each corner, cells before macros for the units.
# The macros' typical views serve every corner, derated by the constraints.
proc read_kit_liberty {corners flavours macros} {
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [kit_cell_liberty $corner $flavours] [kit_macro_liberty $macros]] {
      read_liberty -corner $corner $file
    }
  }
}

# Name the cells of the given flavours, as patterns for set_dont_use
proc kit_flavour_cells {flavours} {
  set patterns {}
  foreach flavour $flavours {
    lappend patterns *_ASAP7_75t_[dict get $::kit_cell_suffix $flavour]
  }
  return $patterns
}
