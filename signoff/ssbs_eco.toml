include = ["signoff/ssbs.limits.toml", "signoff/ssbs.common.toml"]
name = "ssbs-eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/ssbs_eco/irq.odb"
gds = "build/ssbs_eco/final.gds"

# release 1.4 adds the CRC-fail interrupt to the routed release 1.3 database by script
[frozen]
start = "build/ssbs/recover.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO may add cells and wires, and may take fill out of their way, but moves no cell"

# leakage goal of release 1.3, carried over
[[goal]]
figure = "leakage_power_mw"
max = 0.817

[[goal]]
figure = "cells_moved"
max = 0
