# The workload's SAIF with the duration of the whole run, about three times
# the window from the first tick, as the simulator writes it. Every rate then
# reads a third of what it was, the clocks' too.
/^\(DURATION [0-9]+\)$/ { sub(/\)$/, "", $2); printf "(DURATION %d)\n", 3 * $2; next }
{ print }
