# Refusal helper for the flow's bad-input cases

set passed 0
set failed 0

# Run one check that must stop the flow with the expected message
proc expect_refusal {label pattern script} {
  if {![catch {uplevel #0 $script} message]} {
    puts "FAIL: $label was accepted"
    incr ::failed
  } elseif {![regexp $pattern $message]} {
    puts "FAIL: $label stopped for another reason ($message)"
    incr ::failed
  } else {
    puts "PASS: $label refused ($message)"
    incr ::passed
  }
}
