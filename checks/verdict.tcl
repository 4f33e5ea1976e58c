# ============================================================================
# verdict.tcl : PASS and FAIL lines of the own checks
# ============================================================================

# Each check sets check_title (substituted when printed) before sourcing
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc give_up {name detail} {
  verdict $name 0 $detail
  puts "[subst $::check_title]: failed"
  exit 1
}
