# Scan twin of each flop master

# DFFHQN and SDFH share drive strength and Vt, and both give QN only, so the
# swap keeps the register's polarity. Flops without a twin are returned empty.
proc gwd_scan_twin { master_name } {
  if { [regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    return "SDFH${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

proc gwd_is_flop { master } {
  return [regexp {^(DFF|SDF)} [$master getName]]
}
