# Symi-DE revision A, 870 MHz

include = ["signoff/symi_de.limits.toml", "signoff/symi_de_common.toml"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power, from the bench's workload run at revision A's period
[power]
workload = "test=workload +period_ns=1.149"
