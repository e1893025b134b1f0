# ------------------------------------------------------------------------------
# idle.toml -- power scenario: streams defined, no traffic
# ------------------------------------------------------------------------------
# Both clocks run, no lane is valid, no packet is offered and reports are
# taken. The window is the one that the test prints.

[power]
workload = "+test=idle"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
