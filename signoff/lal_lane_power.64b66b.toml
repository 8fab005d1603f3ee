[power]
mode = "func"
workload = "test=workload"
