# ------------------------------------------------------------------------------
# dfp_rev2_shift.toml   Power and IR drop of revision 2 while shifting
# ------------------------------------------------------------------------------

include = "signoff/dfp_rev2.toml"

# The shift window of the bench's shift run, as for release 1.0
[power]
mode     = "shift"
workload = "test=shift +period_ns=40"
from_ns  = "shift_start_ns"
to_ns    = "shift_end_ns"
