foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set_thread_count $::env(THREADS)

# leakage needs no activity or constraints; the other columns are not used
report_power -digits 6 > $::env(REPORT_FILE)
