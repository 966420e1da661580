# Shared by the project's OpenROAD checks (scripts/check_diodes.tcl,
# scripts/hold_buffer_area.tcl): a failure ends the check with its reason and
# the FAIL result, and a database that cannot be read is a failure.

proc fail { message } {
  puts "error $message"
  puts "result FAIL"
  exit 1
}

# Reads the database and returns its block, or fails
proc read_block { database } {
  if { ![file readable $database] } {
    fail "cannot read $database"
  }
  if { [catch { read_db $database } message] } {
    fail "read_db $database: $message"
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    fail "$database holds no block"
  }
  return $block
}
