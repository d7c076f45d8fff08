include = ["signoff/acr_chip.limits.toml"]
design = "design.json"

# the rtl check's prover gave no output within its time on a machine busy with the DRC decks
patience = 2

[files]
synth = "build/acr_chip/synth/acr_chip.v"
def = "build/acr_chip/final/acr_chip.def"
gds = "build/acr_chip/final/acr_chip.gds"

# a host reads a loop SRAM word in the frame after its MEM_CMD write
[[goal]]
figure = "bench_ring_read_frames"
max = 1

# release 1.2's timing and power recovery
[[goal]]
figure = "setup_slack_ns"
min = 0.45

[[goal]]
figure = "power_mw"
max = 67.5

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# bond pads on the pad cells, from the flow's platform
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# the kit's views with the pad ring's cells added
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
]

# pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan capture at the shift rate, every domain on the core clock pad
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# scan capture: ports as in shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000.0

# output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_play_clk_*/pad", "u_pad_ring_out/pad", "u_pad_irq/pad"]
reason = "Every output drives a 10 pF board load through sg13g2_IOPadOut16mA. That is above the pad pin's Liberty max_capacitance (2.095 pF at the slow corner, 4.21 pF typical, 6.50 pF fast) but inside its delay tables, which reach 15 pF."

# SRAM read data
[[timing.macro_pin]]
name = ["u_core.*.u_macro/A_DOUT*"]
reason = "The flow platform's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip that no wire can meet. The kit's own view of the same SRAM gives 0.064 pF, and its delay tables reach 0.064 pF. Each bit drives a single read register in the channel beside the SRAM."

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["arr_data*", "arr_valid"]
stage = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched after global placement. The chains start at the arrival inputs and end at the test-mode muxes of play_clk[16:0], so the functional mode holds test_mode and scan_en at 0."

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_time_base.now_gray", "u_core.u_arr_fifo.wr_gray", "u_core.u_arr_fifo.rd_gray", "u_core.u_arr_capture.cnt_flowid_gray", "u_core.u_arr_capture.cnt_partial_gray", "u_core.u_arr_fifo.cnt_full_gray", "u_core.u_reg_file.request", "u_core.u_reg_file.request_taken"]
reason = "The Gray-coded time stamp, FIFO pointers and drop counters, and the toggles of the register command handshake, each enter a two-flop synchronizer. A reset that returns a Gray value to 0 moves several bits at once: the FIFO pointers are cleared only while the side that reads them is stopped or in reset, the time stamp at a core soft reset reaches only descriptors that the same reset empties from the FIFO, and the drop counters at an arrival soft reset settle long before a register read that follows the frame."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_core.u_reg_file.arr_soft_reset", "u_core.u_reg_file.core_soft_reset", "u_core.u_reg_file.fifo_soft_reset", "u_core.u_clock_reset.core_up", "u_core.u_clock_reset.fifo_rd_up", "u_core.u_clock_reset.fifo_wr_up", "u_core.u_clock_reset.u_fifo_stop_core.q"]
modes = ["func"]
reason = "The pad reset asserts every domain's reset asynchronously, when no domain runs. The core soft reset bit asserts the core's reset at once: what keeps running samples a core flop only through a synchronizer, the ring takes no register reply from the cycle in which it sets the bit, and the FIFO sides, which sample the core's pop, are reset by the same bit. The FIFO request, set by either soft reset bit, enters the read side's stop synchronizer on core_clk, whose flag stops the read side and then, through a synchronizer on arr_clk, the write side and the arrival framing. The reset requests of those two and of the read side's pointers assert only once their own domain's stop flag, or the write side's down flag, is set, so each domain's soft reset asserts in step with its clock. Each domain releases its reset through its own synchronizer as the bit clears, and each FIFO side runs once it has seen the other's up flag."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_arr_fifo.storage", "u_core.u_reg_file.bundle_addr", "u_core.u_reg_file.bundle_wdata", "u_core.u_reg_file.bundle_write", "u_core.u_reg_file.reply_data"]
reason = "FIFO entries are read only after the Gray write pointer has passed its synchronizer, and a soft reset clears them only after the read side has stopped on core_clk, so the head that the core takes is never changing. The register command and reply are held stable behind their synchronized toggles, and the ring takes no reply from the ring_clk cycle in which it sets the core soft reset bit, so the reply's reset is never taken."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "In test mode the reset synchronizers are bypassed, so the pad reset drives the reset pins of every domain directly. The tester holds it steady through shift and capture."

# coverage
[[coverage.exclude]]
module = "delay_calc"
text = ["if (age_full[23:16] != 8'd0) begin"]
reason = "A stamp is read within a few dozen core cycles of its capture, since the FIFO holds eight descriptors and the core takes one every four cycles, so its age never reaches 2^16 ticks and the saturation to 0xFFFF is a guard only."

[[coverage.exclude]]
module = "loop_engine"
text = ["if (cur_cnt == 8'hFF) begin"]
reason = "The lock counter saturates only with LOCK_N = 0, after 255 updates of one flow inside the lock threshold. No bench run is that long, and any other LOCK_N moves the flow to tracking first."
