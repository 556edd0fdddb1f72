proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc write_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}

set_thread_count $::env(THREADS)
