include = ["signoff/ssbs.limits.toml", "signoff/ssbs.common.toml"]
# the release outline, laid out from the RTL with the CRC-fail patch of build/eco
design = "build/eco/design.json"
patience = 4

[vars]
stage = "recover"

[files]
synth = "build/ssbs/synth.v"
odb = "build/ssbs/$stage.odb"
gds = "build/ssbs/final.gds"

# leakage at TT on the workload after the threshold-voltage recovery of release 1.3,
# SRAM macros included
[[goal]]
figure = "leakage_power_mw"
max = 0.817
