# expect: core reset loses groups of a completed event
s/^    & !lane_has_entry(l, lane\[l\].event)$/    \& true/
