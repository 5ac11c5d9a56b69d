# the slow corner alone up to placement; stages from the clock tree on set
# timing_corners first and time hold at the fast corner too
proc read_libraries {} {
  if {![info exists ::timing_corners]} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_libraries
  read_db $::env(IN_DB)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# settings of the layout tool itself, kept with the tool's other files
if {[info exists ::env(PNR_TOOL_SETTINGS)] && $::env(PNR_TOOL_SETTINGS) ne ""} {
  source $::env(PNR_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc save_stage {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}
