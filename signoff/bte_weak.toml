include = ["signoff/bte.limits.toml", "signoff/bte.common.toml"]
name = "bte_weak"
design = "build/weak/src/design.json"

[files]
synth = "build/weak/synth/synth.v"
odb = "build/weak/flow/final.odb"
gds = "build/weak/flow/final.gds"

# RELEASE 1.0 AS REBUILT
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_aon.u_out.weak_event*", "u_aon.u_regs.weak_*", "weak_clock_leaf_*"]
reason = "the new registers are new sinks of the always-on tree, and the new leaf buffers carry those that no leaf within the span had room for"

# SIZE OF THE ECO
# The patched synthesis has 129 cells more than release 1.0's. The ECO may add twice that, for the repair
# buffers, clock leaf buffers and antenna diodes around the patch, and each cell it adds may route about two
# nets again. It removes, resizes and moves no start cell.
[[goal]]
figure = "cells_added"
max = 258

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 516
