s/^    & !lane_has_entry(l, lane\[l\].event)$/    \& true/
