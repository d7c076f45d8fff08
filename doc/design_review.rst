Rovereto-ACR design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it. Every fault that could be shown with a failing case is listed below with its fix. DR-1 to DR-11 come from the review of the first plan. R2-1 to R2-4 come from a second review of the fixed plan. ECO1-1 to ECO1-4 come from the review of ECO 1, which lets a waiting ring access to the loop SRAM go ahead of initialisations and holdover reads. R12-1 to R12-9 come from the review of release 1.2, a new layout of release 1.1's function that wins back timing margin and clock power. R13-1 to R13-6 come from the review of release 1.3, which recovers power by clock gating on the same function and outline. R14-1 to R14-5 come from the review of release 1.4, which measures the simultaneous switching of the output pads and designs it out at the same outline. R15-1 to R15-3 are faults found in release 1.4's RTL, which release 1.5 mends in one layout. The fixes are part of the Rovereto-ACR plan and interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The sample was the stamp less the scaled timestamp and the base, with no term that depends on the frequency word. A sender 20 ppm off gave a ramping error whatever the NCO did, so the integrator ran away and wrapped in about 2 minutes.
     - high
     - The sample is the flow's NCO phase at capture (``P - freq x dt``) less ``ts x M`` and the base, so a fast NCO raises the samples.
     - bench run ``loop_offset`` (two flows at +1000 and -1500 ppm, playout period and integrator checked), and the reference model
   * - DR-2
     - The integrator had no fraction bits. With one frequency step of 0.031 Hz and damped gains, ``e >>> ki`` was 0 or -1 for every error, so the integrator could only step down, and a 50 ppm offset needed an error beyond 16 bits.
     - high
     - The integrator is a signed offset from a per-class nominal word with 16 fraction bits. Gains are signed shifts, and both the integrator and the frequency word saturate.
     - bench run ``lock_rails`` (zero and -1500 ppm reach tracking, +2600 and -2600 ppm hold the integrator at its rails), and the reference model
   * - DR-3
     - A first arrival needed a base write, but every loop SRAM edge was taken, so either the write or another flow's base read was lost. A wrap test on bit 31 of the timestamp also counted a packet reordered across the wrap twice.
     - high
     - Phase arithmetic modulo 2^16 line cycles, with 16 fraction bits in M, makes wraps and reordering harmless. Only first arrivals and the ring write the base. A first arrival's base takes the loop SRAM's p3 edge ahead of the ring, and a same-flow read gets the pending base forwarded.
     - bench run ``first_arrivals`` (32 first arrivals back to back with ring reads answered meanwhile, then a timestamp wrap with a packet held back across it)
   * - DR-4
     - With both Gray pointers at 5, an arrival soft reset cleared the write pointer alone, and the core saw 11 entries in an 8-entry FIFO and replayed old descriptors. A core soft reset let the port keep filling a FIFO whose reader was held.
     - high
     - One FIFO reset, requested by the pad reset or either soft reset, holds both sides and releases them after a handshake. The arrival port drops beats while the core datapath is in reset.
     - bench runs ``resets`` (each reset alone and together in mid-traffic at its minimum length, then an access at once) and ``reset_sweep`` (resets swept across a FIFO transfer and a ring command's crossing), with the counters checked, and ``reset_edges`` (the first beat taken after a core soft reset over clock phases, and after the pad reset in test mode, each checked to the clock edge)
   * - DR-5
     - A reset that ended between beats 1 and 2 with ``arr_valid`` high made the next beat a flow number, and the port stayed one beat off for the rest of the burst. Flow numbers up to 255 reached the 64-word SRAMs, so flow 40's base word hit flow 8's loop word.
     - high
     - After any reset framing restarts only once ``arr_valid`` has been low. Flow numbers of 32 and above are dropped and counted at capture.
     - bench run ``framing`` (each reset released in mid-burst, flow numbers 32 and above, partial descriptors, FIFO overflow)
   * - DR-6
     - In a chain host, A, B, C with B in reset, a frame for B passed B unchanged and C executed it, so every frame for a later device landed one place off.
     - high
     - Soft resets leave the ring port running. A frame addressed to logic in reset is passed on marked not executed. The pad reset holds ``ring_out`` at 0 and the host waits for every device.
     - bench run ``ring_chain`` (two devices in the chain, the first one's core in soft reset)
   * - DR-7
     - The 10 pF board load is above the output pads' Liberty capacitance limit (2.63 pF, 30 mA pad, slow), so every output failed the electrical check. The pad output delay in the budget was 3.5 ns instead of 4.1 ns.
     - medium
     - 30 mA pads on every output, their outside pins exempted with the reason and held to the delay tables' range, and the output budget corrected to about 9.4 ns of 12 ns.
     - sign-off ``electrical`` and ``slack`` checks on the routed chip
   * - DR-8
     - The SRAM Liberty has no latency attribute, so an SRAM clock 0.9 ns early read as 0.9 ns of skew by pin arrival, over the 0.6 ns limit.
     - medium
     - An offset of about 0.4 ns, with skew reported both by pin arrival and with the Liberty-derived internal latency, each at 0.6 ns or less. The remaining write hold is repaired on the write-bus trunks.
     - clock report of the routed chip at every corner, the sign-off ``clocks`` check, and the write-bus trunk padding after the tree (``flow/post_cts.tcl``)
   * - DR-9
     - An NCO is about 5,900 um2 before clock buffers, scan and hold cells, against 8,000 um2 in a 100 um band behind an 80 um pad, so the band started at least 74% full.
     - medium
     - NCO bands 150 um deep.
     - start utilization in ``scripts/check_floorplan.tcl``, and the density of the NCO bands on the placed chip
   * - DR-10
     - A ring write to loop word 5 at p3 was overwritten at the next p0 by the write-back of an update computed from the old word.
     - low
     - A ring write to the loop words of an enabled flow is refused and flagged.
     - bench run ``memory_access`` (writes to an enabled flow's loop and base words during traffic)
   * - DR-11
     - At the fast corner the ``ring_out`` path gives about 1.5 ns clock to out, below the next device's 2 ns hold.
     - low
     - ``ring_out`` keeps its minimum output delay in the constraints, so hold repair adds delay.
     - sign-off hold at the fast corner
   * - R2-1
     - The integral term had the wrong sign. ``i + (e << ki)`` drives a fast clock faster: with e = +16, kp = 0 and ki = 8 the word rises one step every 16 updates, so after 1,600 updates the clock runs 84 steps fast and the integrator climbs on until it saturates.
     - high
     - ``i' = sat(i - (e << ki))``, so both loop terms oppose the error.
     - bench run ``loop_offset``, whose long closed-loop part checks the integrator and playout period against the sender's frequency
   * - R2-2
     - A flow that stopped never got its holdover frequency, because the NCO word was loaded only by updates, which come from arrivals.
     - high
     - Entering holdover queues a job on the loop SRAM's p3 edge, ahead of the ring, that sends ``nominal + (i >>> 16)`` to the NCO.
     - bench run ``holdover`` (stops a flow, checks the holdover word and measures the playout period)
   * - R2-3
     - A newly enabled flow was measured against an NCO whose frequency word was still 0 from reset, which gave false minima of thousands of line cycles.
     - high
     - Enabling a flow loads ``nominal[class]`` into its NCO and clears its integrator before the first arrival is accepted.
     - bench run ``enable`` (playout at the nominal word right after enable, first samples, disable and re-enable)
   * - R2-4
     - Scan capture clocks every domain from ``core_clk``, but no timing mode checked hold between the domains' trees.
     - medium
     - A capture mode (``test_mode`` = 1, ``scan_en`` = 0, ``core_clk`` at 40 ns, no crossing exceptions) in which hold is repaired and signed off.
     - sign-off ``slack`` in the capture mode at the fast corner (met on the routed K = 2 layout, run record of the routed chip)
   * - ECO1-1
     - All 32 flows enter holdover on one tick. A ring read of loop word 31 is refused in slot 5 by flow 2's holdover read, waits for that job's write-back and is granted in slot 7, ahead of flow 31's job in slot 63, so it returns the word before the holdover word, while the model writes the holdover word at the tick. One core cycle of the ring's crossing into the core moves the request across a slot, so the read has no single result.
     - medium
     - A ring read of a word whose holdover job or initialisation is pending returns the word before or after the job, in an order that is free. The model accepts both, and the bench demands the new word only where nothing pending writes it.
     - bench run ``holdover`` (ring read at the holdover tick) with the model's tolerance, and the interface's Ordering table
   * - ECO1-2
     - The planned bench case wrote ``FLOW_EN`` and ``MEM_CMD`` in separate frames, at least 261 core cycles apart, and 32 initialisations take 128, so none stood in front of the access. Holdover alone (64 slots) made the release's read stale only in one 4-cycle window per frame, so the case did not fail on the release RTL.
     - high
     - The flows age into holdover with no base, and at the tick 32 first arrivals come back to back (one sample each, below K) while the ``MEM_CMD`` write lands in the same frame: 96 slots of wait on the release, 34 refusals on the ECO.
     - bench run ``holdover`` (ring read at the holdover tick), which gives ``ring_read_frames`` 1 on the ECO and fails with 2 on the release RTL (``make eco-release-case`` in release 1.1's commit e51ba3a)
   * - ECO1-3
     - The bench sees ``MEM_CMD[0]`` once per frame, so a wait of 40 core cycles and one of 250 look alike, and probing ``loop_engine`` would break the netlist runs of the same bench. Counted from the ``MEM_CMD`` write with the request entering in p3, busy clears after 146 core cycles, not 136.
     - medium
     - A figure at the pads in frames (``bench_ring_read_frames``, goal 1) and the 146-cycle bound asserted in ``reg_file`` in the RTL runs.
     - the goal on ``bench_ring_read_frames`` in the chip's sign-off configuration, and the assertion ``access_bound``, which fails on the release RTL (``make eco-release-case`` in release 1.1's commit e51ba3a)
   * - ECO1-4
     - 864 of 1,201 clock leaf nets, 900 of 1,281 ``scan_en`` nets and 126 of 309 reset nets into ``loop_engine`` already drive 8 loads, the fanout limit. The nearest ones beside ``ring_active`` and ``sram_en`` have 8, are dont_touch or frozen, and the new flop is ungated, so its clock-gate group names nothing.
     - medium
     - Each pin of the new flop joins the nearest driver with 7 loads or fewer, for the clock an ungated leaf on the same tap, with slew and skew checked after. The edit took ``clknet_leaf_108_core_clk_tap_east_mouth_net``, ``scan_en_0_248`` and ``net7297``. The added clock sink is listed under the ``[frozen]`` clock-tree exceptions.
     - sign-off ``electrical``, ``clocks`` and ``frozen`` checks, the clock report and the clock-slew check on the ECO database (run record "ECO 1 layout")
   * - R12-1
     - The worst hold of release 1.1 is scan-in at the fast corner in shift and capture (``arr_data[5]`` to ``u_arr_capture.data_q[5]``, +0.078 ns), met by about 0.9 ns of delay cells on pad paths that also carry the functional arrival bus. A tracking tree would feed the arrival mux later at the fast corner, and more hold cells per input would eat the functional setup.
     - high
     - The arrival and ring clock muxes are fed from a designed early tap on the trunk ahead of the split, and the arrival pads' window is budgeted per corner and mode. The 1 ns setup rule for hold cells applies to register-to-register paths only.
     - sign-off's port budgets in every mode and corner, and the arrival pad window before and after (``scripts/pad_window.py``, run record "Release 1.2")
   * - R12-2
     - A hub in the core's middle lands in the SRAM column's third channel, where Metal1 to Metal4 are blocked, so every branch leaves through a channel mouth and the trunk grows by about 600 um.
     - medium
     - The split stays at the column's west mouth, and branches are matched with repeated identical strong stages.
     - the clock report's insertion and spread at every corner
   * - R12-3
     - Pin skew plus skew with SRAM latency is at least the flop spread plus the span of the SRAM arrivals with latency, so a 0.55 ns target left a lead window of 0.004 ns, below the run-to-run movement of 0.06 ns.
     - medium
     - The skew target stays 0.6 ns, the worse figure within 0.03 ns of the clock report's bound, the nine SRAM pins within 0.01 ns of each other and the lead trimmed on extracted wires.
     - the clock report's skew bound table
   * - R12-4
     - The flow times slow and fast with one merged constraint set, while sign-off times three modes at three corners with case analysis, and its extracted timing read 0.144 ns more setup slack than sign-off on the same layout.
     - high
     - Correlation is held for func setup at the slow corner and hold at the fast corner by a script that re-times the flow's last database under each mode's SDC. The merged set stays as a measured difference.
     - ``make correlation`` and its bad input ``make correlation-case``, in ``make signoff`` (run records "Timing correlation" and "Release 1.2")
   * - R12-5
     - Every stage sources the parasitics file and ``config.mk``, and several stages source the balance and route-change scripts, so a record of a stage's own scripts misses the files where the correlation fixes land.
     - medium
     - Each stage records the project files that its session was seen to open and the thread count, and an incremental build is shown once to give the clean build's DEF.
     - the build records in ``build/acr_chip/inputs`` and the DEF comparison in the run record "Release 1.2"
   * - R12-6
     - Synthesis never sees ``scan_en`` for a gate that it infers, so the gate's test enable is tied off, and in shift its registers would clock only when their enable happens to be high.
     - high
     - Every clock gate's test enable, found by cell type, joins the ``scan_en`` tree, and the floorplan check fails on one that does not.
     - the floorplan check's bad input ``gate_test_enable`` and the scan shift through every chain of the final netlist (``make scan-final``)
   * - R12-7
     - A gate whose enable is low in reset stays closed through reset, and a reset that starts low gives no edge in a random start state, so gated registers keep random values in gate-level runs.
     - high
     - Each gate passes the clock while its registers' reset is asserted.
     - ``make gatelevel-reset`` on the gated synthesized netlist from random starts, its bad input ``gate_reset_open``, and sign-off's gate-level runs
   * - R12-8
     - A gate at the tap is about one leaf depth ahead of its registers, so an enable on release 1.1's worst path (``lock_cnt``, +0.150 ns) would miss setup by about 0.7 ns.
     - high
     - Gates take leaf places, at most 8 registers each, synthesis is told the earliness, and registers whose enable slack is below the target plus that earliness stay ungated.
     - the gate table with each enable's slack (``runs/clock_gates.tsv``) and sign-off's setup at the slow corner
   * - R12-9
     - A gated register one gate below its tap arrives well before free registers several tool levels down, and flat synthesis gives one gate to a 32 to 64-bit enable, over the fanout limit of 8.
     - high
     - At most 8 registers to a gate, gates at the depth of the free leaves, the 32 NCO gates unchanged, and the gating accepted only when the clock report meets the spread target at every corner.
     - the clock report at every corner and sign-off's electrical check
   * - R13-1
     - In release 1.2's gated layout the free flops alone spanned 0.173 ns at the slow corner, against 0.148 ns in the ungated tree, so a gated group placed exactly at its tap's middle still left the spread over 0.15 ns.
     - high
     - Every gate's offset and every leaf's free flops are traced, and the 0.15 ns is split into 0.13 ns for the free flops and 0.01 ns on either side for the gated groups, held at every corner.
     - ``make gate-trace``, in ``make signoff``, and the clock report at every corner (run record "Release 1.3")
   * - R13-2
     - The tree builder reads a sink's insertion delay only from Liberty, the kit's gate has none, and moving a gate by a leaf level moves its registers by 0.08 to 0.20 ns, coarser than the room left.
     - high
     - Each gate drives a leaf buffer whose size trims its group to its tap's free flops, on estimated and on extracted wires, and a gate still late at the strongest leaf moves one level up the tree where that brings it nearer. The routed flop branches are trimmed by the size of their own cells on extracted wires.
     - the clock report and the tree per branch and gated group in the run record "Release 1.3"
   * - R13-3
     - Sign-off's clocks check allows 150 ps of clock-pin slew at the typical corner, which ``sg13g2_slgcp_1`` passes near 35 fF, while eight scan-flop clock pins take 23.5 fF before any wire.
     - high
     - Each gate drives one leaf buffer amid its registers, so that its load is 3 to 19 fF, and the weakest leaf size is kept to leaf nets of 28 fF or less.
     - sign-off's clocks check and ``make clock-slew`` on every gated layout
   * - R13-4
     - The gated trial gave 66.57 mW with its clock group 0.89 mW above release 1.2's, copies cost about 2 uW a gate, and every register left ungated about 4.3 uW, so the margin under 67.5 mW was under 1 mW.
     - high
     - The power is budgeted item by item from the gated trial's per-instance power before the layout is rebuilt, with the small-group bits as the first reserve, and the budget is compared with sign-off's power by group and by tree level.
     - ``make power-budget`` and its bad input, and the budget in the run records "Clock gating power budget" and "Release 1.3"
   * - R13-5
     - Copies of gates after placement gave 492 gates and 21 enables failing setup (worst -0.426 ns), since each enable then fans out to every copy.
     - high
     - Global placement keeps each gate with its registers as one cluster, no gate is copied, and the exclusion rule is applied again on the placed layout with each gate's measured lead.
     - the gate table with each gate's registers, span, load, lead and enable slack (``runs/clock_gates13.tsv``) and sign-off's setup at the slow corner
   * - R13-6
     - The routing check counts ports by its own description, and a padded chip's ports are its bond pads' TopMetal2, while the requirements fix Metal1 to Metal5 for signals.
     - medium
     - The limit stands, the routing row stays pending as a ``tool:`` row that says the command cannot serve a padded chip, and the project's floorplan check of the final layout holds the signal layers.
     - ``make floorplan-final`` and its bad input ``high_metal``, and ``signoff/pending``
   * - R14-1
     - The stagger's room was quoted at the slow corner but its offsets were sized at the fast one. A delay cell is about 2.2 times slower at the slow corner, 2.33 with OCV, so two 16 mA groups one fast edge apart gave 8.37 + 0.16 + 1.73 x 2.33 = 12.56 ns of clock-to-out at the slow corner, over 12 ns before any push-out.
     - high
     - The fast-corner spread of the stagger is derived first from the slow corner's room, (12 - 0.45 - 8.37 - push-out - extra pad delay) / 2.33, and drive, group count and supply plan are chosen together.
     - the derivation in the plan (section "Simultaneous switching of the output pads"), the port paths per group at every corner from sign-off's timing (``make port-paths``, run record "Release 1.4") and sign-off's setup at the slow corner
   * - R14-2
     - The case list missed the worst cases. With 15 north outputs switching and one disabled flow's ``play_clk`` held low, the quiet victim shares the north IOVSS node with 15 falling edges, and in scan shift all 34 outputs can switch on one edge, not 17.
     - high
     - 15-plus-one cases per side, the victim next to and farthest from the side's IO supply pads, held low and high, and a shift case with all 34 outputs switching.
     - the deck's case table (``make pad-switching``, run record "Simultaneous switching of the output pads")
   * - R14-3
     - The input pads were left out as victims. The input receivers run on the core supply, but the pad and the receiver node are tied to IOVDD and IOVSS through protection diodes, so a bounce of IOVSS by a diode drop above a low input reaches the receiver, and the west side, which has no IO supply pad, follows.
     - high
     - Every input is driven from a board source of stated impedance through its own lead in every case, and no ``p2c`` may cross half the core supply.
     - the deck's input victims in every case (``make pad-switching``)
   * - R14-4
     - A pad supply move could leave the south and west sides unfed and escape the deck, and moving the north and east core pads away takes the predrivers' return, which flows in core VSS.
     - high
     - The deck holds the core VDD and VSS rails, pads and leads, a plan keeps the requirements' table (74 pads, four each of VDD, VSS, IOVDD and IOVSS, the core clock pad at the south-west corner) and is judged with every victim, the inputs included.
     - the deck on the chosen pad plan, the pad list's check against the plan (``make pad-list``) and sign-off's IR drop
   * - R14-5
     - Results per nanohenry cannot be applied later: the bounce is not linear in inductance once the drivers lose gate drive and the lead rings, and a target that the deck must fail on release 1.3 would fix the result before the assumption is made.
     - high
     - Each case is swept over a stated range of lead inductance and reports the largest inductance that meets its budget, which must be at least the stated LQFP figure. Release 1.3's plan is reported as it comes, and the check's bad input is built to fail.
     - the deck's sweep table and its bad input (``make pad-switching-case``)
   * - R15-1
     - A ``MEM_CMD`` write of 0x102 or 0xFF02 started a write and one of 0x101, 0x80000001 or 0x5 a read, because only the two low bits were compared with 1 and 2, while the specification ignores every value other than 1 and 2.
     - medium
     - ``MEM_CMD`` starts a read only on the whole value 1 and a write only on 2.
     - bench run ``memory_access`` (the SRAM word, ``MEM_RDATA`` and ``MEM_CMD[1]`` after each such value; 10 errors on release 1.4's RTL)
   * - R15-2
     - At an arrival soft reset both FIFO sides' resets asserted at once, asynchronously to ``core_clk``, through two reset trees: the write side cleared the storage under the head while the read side's valid flag still stood, and ``delay_calc``, which keeps running, loads the head at every p3 edge. With the read side's reset 6 ns late, the core popped an all-zero descriptor (flow 0, timestamp 0, stamp 0).
     - high
     - The soft reset request stops the read side first, on ``core_clk`` (no valid head, no pop), then the write side and the arrival framing on ``arr_clk``, which only then clear; the read side's pointers clear once it has seen the write side in reset. Releases are as before.
     - ``make reset-skew`` (the bench's reset runs with either side's reset late, every pop against the descriptors written, the head changing only at ``core_clk`` edges) and its bad input ``make reset-skew-case`` (release 1.4's reset block), and sign-off's crossings check with the reasons narrowed to what each covers
   * - R15-3
     - At a core soft reset the FIFO write side's run flag was cleared asynchronously, so ``arr_accept``, a synchronous term of the partial and flow id counters' enables, fell at any point of an ``arr_clk`` cycle, and each counter bit and its Gray copy could take a counted step or not.
     - high
     - The write side's run flag is gated by its stop flag, an ``arr_clk`` flop, so ``arr_accept`` falls on an ``arr_clk`` edge and each counter keeps its value or takes one step.
     - ``make reset-skew`` (``arr_accept`` may change only at an ``arr_clk`` edge; each counter keeps its value or takes one step with its Gray copy in step) and ``make reset-skew-case``
