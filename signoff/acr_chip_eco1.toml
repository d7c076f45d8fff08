include = ["signoff/acr_chip.limits.toml", "signoff/acr_chip_common.toml"]
design = "build/acr_chip_eco1/src/design.json"
patience = 2

[files]
synth = "build/acr_chip_eco1/synth/acr_chip.v"
def = "build/acr_chip_eco1/final/acr_chip.def"
gds = "build/acr_chip_eco1/final/acr_chip.gds"

# a host reads a loop SRAM word in the frame after its MEM_CMD write
[[goal]]
figure = "bench_ring_read_frames"
max = 1
