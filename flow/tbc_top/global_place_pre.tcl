# Before global placement

# The lockup latches stay DLLx1, as the test plan names them. Timing-driven
# placement and repair may buffer their nets but not resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
