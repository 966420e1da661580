# Functional workload: full-rate multicast of random payload
[power]
mode = "func"
workload = "test=workload"
