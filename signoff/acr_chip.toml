include = ["signoff/acr_chip.limits.toml", "signoff/acr_chip_common.toml"]
design = "design.json"

# the rtl check's prover gave no output within its time on a machine busy with the DRC decks
patience = 2

[files]
synth = "build/acr_chip/synth/acr_chip.v"
def = "build/acr_chip/final/acr_chip.def"
gds = "build/acr_chip/final/acr_chip.gds"
