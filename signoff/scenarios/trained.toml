# ------------------------------------------------------------------------------
# trained.toml -- power scenario: the workload over stale contexts
# ------------------------------------------------------------------------------
# The workload's streams and bursts after a training phase that leaves most
# contexts with estimates of an ended packet. The window is the one that the
# test prints, after the training.

[power]
workload = "+test=trained"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
