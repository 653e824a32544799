# nets of the change that its routed run measured over the transition limit at SS, listed by
# eco/a1/violations.py and given a buffer by the plan
