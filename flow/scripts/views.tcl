set build $::env(BUILD)
set view $::env(VIEW)
set output $::env(OUTPUT)
file delete -force $output

# LIBRARIES
# A Liberty view is written in a session that holds its own corner alone.
# With both corners loaded, write_timing_model gives the fast view the slow clock-to-output.
if {$view eq "liberty"} {
  set_thread_count $::env(NUM_THREADS)
  set corner $::env(CORNER)
  define_corners $corner
  foreach library [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  read_db $build/7_final.odb
} elseif {$view eq "sdc"} {
  source [file join [file dirname [info script]] libraries.tcl]
  read_db $build/7_final.odb
} else {
  set_thread_count $::env(NUM_THREADS)
  read_db $build/7_final.odb
}

# CONSTRAINTS
# The SDC is read as after the clock tree, so that clocks are propagated and port budgets count from the mean clock arrival.
if {$view eq "liberty"} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1

  # write_timing_model adds the clock port's driver into every arc, and OpenSTA has no command that removes a driver.
  # The SDC's set_driving_cell is therefore skipped while it is read, and the model's ports are ideal.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
} elseif {$view eq "sdc"} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# VIEWS
switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
  netlist {
    # Fillers and taps have no function and no timing.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $output
  }
  spef {
    # The kit has one RC set, so this one SPEF serves both the SS and the FF corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $output
  }
  liberty {
    write_timing_model -library_name bm3d_ht_$corner -cell_name bm3d_ht $output
  }
  sdc {
    write_sdc -no_timestamp $output
  }
  default {
    error "views: unknown view $view"
  }
}

# Extraction and the writers can end without an error and without a file.
if {![file exists $output]} {
  error "views: $output was not written"
}
