# core clock period of functional mode
# releases 1.0 and 1.1 run at 115 MHz, and a speed grade gives its own period in CORE_PERIOD
# the setup uncertainty of 3%, the reset and crossing bounds of one core period and the scan budgets follow it
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.695
}
