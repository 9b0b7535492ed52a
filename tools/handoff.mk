# HAND-OFF TIMING
# The budgets are resolved by openroad, the timer of the sign-off runs, and each
# written file is read back in a fresh session of sta. The place and route tool took
# another register as the txclk reference of the lane (its arrivals differ by about a
# picosecond), and sta alone counts the SRAMs and the lanes among the registers whose
# mean arrival it takes, since it has no layout to tell blocks from cells.
# $(call run_signoff_timer,SCRIPT)
run_signoff_timer = openroad -no_init -exit $(1) < /dev/null

# $(call run_open_timer,SCRIPT)
run_open_timer = sta -no_init -exit $(1) < /dev/null

TIMER_VERSION = openroad -version; sta -version
