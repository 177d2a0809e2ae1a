include = ["signoff/ssbs_compact.limits.toml", "signoff/ssbs.common.toml"]
design = "build/eco/design.json"
patience = 4

[vars]
stage = "recover"

# the compact derivative: release 1.4's function with the port repairs of release 1.5
# (the patched RTL of build/eco), laid out in the square slot from its own synthesis
[files]
synth = "build/ssbs_compact/synth.v"
odb = "build/ssbs_compact/$stage.odb"
gds = "build/ssbs_compact/final.gds"

# leakage at TT on the workload after the derivative's own threshold-voltage recovery,
# SRAM macros included: 0.8088 mW in the release 1.6 build, against the release
# outline's 0.811 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.809
