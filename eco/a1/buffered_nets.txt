# nets of the change that its routed run measured over the transition limit at SS, listed by
# eco/a1/violations.py; the plan gives each a buffer, or keeps one between two cells of the change
# within the tap reach
_020261_
a1_peak_021
