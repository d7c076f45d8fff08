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

# Release 1.0's signed-off layout is the start. The edit adds the ring_waited flop as a sink of
# the core clock's tree and places its gates in free sites; fill is placed again around them.
[frozen]
start = "build/acr_chip/final/acr_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_loop_engine.ring_waited$_DFFE_PN0P_"]
reason = "ECO 1 adds the ring_waited flop, a sink of an ungated leaf of the core clock's tree on the arbitration flops' tap."
