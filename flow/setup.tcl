# ------------------------------------------------------------------
# setup.tcl : kit views, settings and stage checks
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/checks.tcl

# A grade's settings may name a ban list derived from the kit, which
# must exist before any stage runs
if {[info exists ban_list] && ![file exists $ban_list]} {
  error "setup: the ban list $ban_list is missing; make eco-kit derives it"
}

set_thread_count $thread_count

# Microns to database units and back
proc um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

set results $::env(FLOW_RESULTS)
file mkdir $results $results/reports

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Site width and row height of the standard cells
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    set site_width [to_um [$site getWidth]]
    set row_height [to_um [$site getHeight]]
  }
}

# Slow corner alone, unless the stage names its corners beforehand.
# Several corners are read under their roles, so that repair sees each.
if {![info exists stage_corners]} {
  read_liberty $cell_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
} else {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    set suffix [dict get $corner_cells $corner]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    set suffix [dict get $corner_srams $corner]
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$suffix.lib
    }
  }
}

# Extracted wires of a routed stage, written to NAME.spef and read back.
# With corner_rules_dir, each corner of the stage is extracted with
# sign-off's rules of that corner (NAME_CORNER.spef; the slow corner's
# is also NAME.spef).
proc extract_wires {name} {
  global rc_rules results
  if {![info exists ::corner_rules_dir]} {
    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/$name.spef
    read_spef  $results/$name.spef
    return
  }
  foreach corner $::stage_corners {
    extract_parasitics -ext_model_file $::corner_rules_dir/$corner.rules
    write_spef $results/${name}_$corner.spef
    read_spef -corner $corner $results/${name}_$corner.spef
    if {$corner eq "slow"} {
      file copy -force $results/${name}_$corner.spef $results/$name.spef
    }
  }
}
