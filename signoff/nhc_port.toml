include = "signoff/nhc_port.limits.toml"
design = "designs/nhc_port.json"

[files]
synth = "build/nhc_port/1_synth.v"
odb = "build/nhc_port/6_final.odb"
gds = "build/nhc_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nhc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nhc_port.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# the bank macro sits in the top's RTL, which the bench builds around the partition
[[macro]]
name = "fakeram7_256x256"
