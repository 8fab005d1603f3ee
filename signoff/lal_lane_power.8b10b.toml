[[mode]]
name = "func-2g5"
sdc = ["constraints/lal_lane.func.sdc", "constraints/lal_lane.rate_2g5.sdc"]

# the rotator run's 8b/10b part, from after the group forms to before the switch to 64b/66b
[power]
mode = "func-2g5"
workload = "test=rotator"
from_ns = 1000
to_ns = 12000
