# Symi-DE revision B, 900 MHz

include = ["signoff/symi_de.limits.toml", "signoff/symi_de_common.toml"]

# Revision B is revision A's routed database after the ECO rounds of eco/,
# so it is compared with revision A's frozen netlist. The database is the
# final one; -D round=round_N names a round's own database, so that
# `make eco-equiv` proves each round equal to that netlist (--only equiv,rtl).
[vars]
round = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow900/$round.odb"
gds = "build/flow900/final.gds"

# modes
# The functional SDC takes the core period from clk_period, so revision B
# keeps the one SDC of each mode.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# revision B's clock
[[goal]]
figure = "period_ns"
max = 1.111

# late change on revision A's routed database
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B reaches 900 MHz by resizing, threshold swaps and buffers on revision A's routed block, so its clock tree, pins, outline and logic stay as signed"

# power, from the bench's workload run at revision B's period; the power
# check runs clk at the SDC's period within 1%
[power]
workload = "test=workload +period_ns=1.111"
