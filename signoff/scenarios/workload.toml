# ------------------------------------------------------------------------------
# workload.toml -- power scenario: the product's sustained workload
# ------------------------------------------------------------------------------
# Included by a layout's configuration through its power_scenario variable.
# The whole run is the window, as in every release's sign-off.

[power]
workload = "test=workload"
