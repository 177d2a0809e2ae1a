include = ["signoff/ssbs_compact.limits.toml", "signoff/ssbs.common.toml"]
design = "build/eco/design.json"
patience = 4

[vars]
stage = "recover"

# the compact derivative of release 1.5: release 1.4's function (the patched RTL of
# build/eco) laid out anew in the square slot, from its own synthesis
[files]
synth = "build/ssbs_compact/synth.v"
odb = "build/ssbs_compact/$stage.odb"
gds = "build/ssbs_compact/final.gds"

# leakage at TT on the workload after the derivative's own threshold-voltage recovery,
# SRAM macros included: 0.806 mW reached, against release 1.3's 0.816 mW
[[goal]]
figure = "leakage_power_mw"
max = 0.807
