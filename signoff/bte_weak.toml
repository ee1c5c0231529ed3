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
except = ["FILLER_*"]
reason = "the ECO takes fill out so that the patch finds free sites, and finishing places fill again"
