Rovereto-ACR plan
=================

Rovereto-ACR recovers 32 TDM line clocks from packet arrivals. Each arrival descriptor is stamped with local time when it is captured. The flow's recovered clock phase at that instant, less the sender's timestamp and a per-flow base, gives a 16-bit delay sample, which replaces the oldest of the flow's 64 samples. The lowest K samples of the window are averaged, and a second-order loop steers the flow's numerically controlled oscillator (NCO), whose accumulator MSB drives a playout clock pad. Because the sample is taken against the NCO's own phase, the loop is closed: a recovered clock that runs fast makes the samples rise, and the loop slows it down.

The chip is one flat level, ``acr_chip``, in IHP SG13G2 with a pad ring around ``acr_core``. The core clock runs at 133.33 MHz (7.5 ns). K is a parameter of ``acr_chip``, ``acr_core`` and the selection units, from 2 to 8 with 4 planned. What you see at the pads and registers is specified in the Rovereto-ACR interface specification, which this plan does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Clock
     - Function
   * - ``arr_capture``
     - arr
     - Frames the three beats of a descriptor, drops partial descriptors and flow numbers of 32 and above, and stamps the descriptor with the low 24 bits of core time, received as Gray code.
   * - ``arr_fifo``
     - arr, core
     - Eight entries of ``{flow[4:0], ts[31:0], stamp[23:0]}`` in flops, written in ``arr_clk``, with Gray pointers. Drops and counts a descriptor when full.
   * - ``time_base``
     - core
     - 48-bit core time ``now`` and its registered Gray copy of the low 24 bits. ``now[1:0]`` is the slot phase.
   * - ``delay_calc``
     - core
     - Takes one descriptor per slot, reads the flow's NCO and base word and computes the delay sample. Sets the base on a flow's first arrival.
   * - ``window_ctrl``
     - core
     - Per-flow write pointer and fill count. Writes the sample and reads the flow's two rows.
   * - ``select_tree``
     - core
     - Reduces a 32-sample row to its K lowest, one row per cycle.
   * - ``select_merge``
     - core
     - Merges the two rows' lists and returns the floor of the average of the K lowest.
   * - ``loop_engine``
     - core
     - Loop SRAM schedule, loop update, lock state, holdover and initialisation jobs, NCO loads.
   * - ``nco_bank``
     - core
     - 32 NCOs with clock-gated frequency registers and a pipelined read port.
   * - ``ring_port``
     - ring
     - Frame decoding, the 16-cycle bit delay, ack and exec.
   * - ``reg_file``
     - ring, core
     - Registers, counters, interrupt, soft reset bits and indirect SRAM access. Commands cross into the core as a held bundle behind a synchronized toggle.
   * - ``clock_reset``
     - all
     - Test clock muxes, reset synchronizers and the FIFO reset handshake.

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a wrapper (``sram_64x64``, ``clock_gate``, ``clock_mux``, ``scan_mux``, ``sync_bit``, ``reset_sync``).

Slot schedule
-------------

The core datapath serves one descriptor per 4-cycle slot, in phases p0 to p3 (``now[1:0]``). Every SRAM edge of the slot has one owner, so the ring never stalls the datapath and one flow's state turns round in 4 cycles on both the window and the loop SRAM.

.. list-table::
   :header-rows: 1

   * - Edge
     - Window SRAMs (ws0 to ws7)
     - Loop SRAM (ls)
   * - p0
     - ring access, one SRAM, 64-bit word
     - write-back of the previous update ``{i, freq}``
   * - p1
     - write of the new sample, one SRAM, one 16-bit lane by bit mask
     - read ``{i, freq}`` of flow f
   * - p2
     - read row 0 of the flow, all eight SRAMs
     - read word 32 + f (base, setpoint) for ``delay_calc``
   * - p3
     - read row 1 of the flow, all eight SRAMs
     - arbitrated, see below

An edge pX is the rising edge that ends the cycle of phase X. Every SRAM input comes straight from a flop, so the request for an edge is decided in the cycle before it. The read data of every SRAM is registered at the next edge by a register at the SRAM pins that loads in every cycle. The loop SRAM's p3 edge carries exactly one of the following, in this order of priority:

#. the pending base write of the previous slot's first arrival (word 32 + f, bits 63:32)
#. the write-back of a holdover job that has been read and computed (word f, bits 31:0)
#. an initialisation job, lowest flow number first (word f, all bits)
#. the read of a holdover job, lowest flow number first, when no job is running (word f)
#. the ring (read, or write of all bits)

A ring access that has been refused once goes ahead of items 3 and 4. The loop engine's flop ``ring_waited`` is set in p2 when ``ring_req`` is not granted, cleared when it is granted or when ``ring_req`` falls, and it holds back ``init_start`` and ``hold_start``. The order of a ring read and a queued job is therefore free, since one core cycle of the ring's crossing into the core can move the request across a slot, and a read returns the word before or after the job.

Ring access bound
~~~~~~~~~~~~~~~~~

The bound is counted in core cycles from cycle 0, the cycle in which ``reg_file`` takes the ``MEM_CMD`` write and sets busy.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0, 1
     - ``reg_file`` pulses ``mem_req``, and ``acr_core`` holds it as the loop engine's ``ring_req`` from cycle 2.
   * - 2 to 5
     - In the worst phase cycle 2 is a p3, so the first arbitration is the p2 of cycle 5.
   * - 5 to 137
     - 34 refusals, one per slot.
   * - 141
     - Grant in p2.
   * - 142 to 145
     - SRAM edge at the end of p3, read register at the end of p0, ``ring_done`` at the end of p1, and ``reg_file`` clears busy and loads ``MEM_RDATA`` at the end of cycle 145.
   * - 146
     - ``MEM_CMD[0]`` reads 0.

The first p2 can refuse the access for any of the four jobs. After that ``ring_waited`` holds back initialisations and holdover reads, so only base writes and job write-backs come first. No holdover job starts while the access waits, so one write-back at most is left, that of the job read at the first refusal or before it. A base write follows a flow's first arrival, once per flow after its initialisation, and no initialisation runs while the access waits, so at most 32 come in a row. The longest wait is a holdover read at the first refusal, then 32 base writes and that job's write-back, 34 refusals in all. With 2 cycles of crossing, 3 of phase and 5 from grant to busy, the access ends within 2 + 3 + 34 x 4 + 5 = 146 core cycles.

A command of the next frame reaches the core at least 260 core cycles after the ``MEM_CMD`` write (49 ring cycles are 261.3 core cycles, less one cycle of synchronizer uncertainty), so a ``MEM_RDATA`` read in the next frame has 114 core cycles of margin. Jobs lose at most one slot to each ring access, and the ring brings at most one access per frame. In release 1.0 the ring came last, behind 64 slots of holdover jobs and 32 base writes, 96 slots (384 core cycles) in all.

The bound is asserted in ``reg_file`` in the RTL runs (``access_bound``): busy must be low 146 core cycles after every access starts. It is asserted rather than proved, because the run of 32 base writes rests on the arrival pipeline and its per-flow base flags, which a proof would have to take in with the rest of the core. A netlist run has no internal scopes to probe, and synthesis ignores the assertion. The holdover run's ring read at the tick reaches the core just ahead of the 32 base writes. With the clock phases of seed 2 its access is refused 34 times and clears busy in cycle 146, and a bound of 145 fails there. On the release RTL the assertion fails in the same run.

Arrival pipeline
----------------

The cycle in which a descriptor leaves the FIFO is c = -1, always a p3. The table gives the main steps, and c mod 4 is the phase.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - c
     - Unit
     - Step
   * - -1
     - ``delay_calc``
     - Pop the head descriptor. A flow that is disabled or waits for its initialisation is dropped here.
   * - 0 to 3
     - ``delay_calc``
     - Read the NCO (``now_read`` is the core time of c = 0), form ``dt`` and ``ts x M`` one byte per cycle.
   * - 4, 5
     - ``delay_calc``
     - Subtract ``freq x dt`` in two 8-bit steps and S.
   * - 6
     - loop SRAM
     - Read word 32 + f on the p2 edge.
   * - 8 to 10
     - ``delay_calc``
     - Take the base (forwarded when the previous slot was this flow's first arrival), set a new base on a first arrival, then scale and clamp the sample.
   * - 11
     - loop SRAM, ``window_ctrl``
     - Write the new base on the p3 edge. Update the write pointer and fill count.
   * - 13 to 15
     - window SRAMs
     - Write the sample on the p1 edge, read rows 0 and 1 on the p2 and p3 edges.
   * - 16 to 27
     - ``select_tree``, ``select_merge``
     - Find the K lowest of each row, merge and average. At K = 2, 3, 4 and 8 the average waits in a holding register for c = 27. At K = 5, 6 and 7 it leaves ``select_merge`` at c = 28 (one more tree stage and the reciprocal stage), misses the p3 of c = 27 and is taken a slot later, so every step below comes 4 core cycles later.
   * - 27, 28
     - ``loop_engine``
     - Form e and compare it with the thresholds, then decide the mode and choose the gains.
   * - 29 to 31
     - ``loop_engine``, loop SRAM
     - Read word f on the p1 edge and update it (see `Loop update`_).
   * - 32
     - loop SRAM, ``nco_bank``
     - Write word f back on the p0 edge and broadcast ``freq'``.
   * - 36
     - ``nco_bank``
     - The NCO accumulates with ``freq'``.

Nothing stalls: one descriptor is popped in every slot in which the FIFO is not empty. For one flow the second of two back-to-back arrivals writes its sample after the first's row reads, reads its loop word after the first's write-back and takes its lock decision after the first's.

Memory maps
-----------

The eight window SRAMs are read side by side as one 512-bit row. Flow f owns rows 2f and 2f + 1. Sample i (0 to 63) of flow f lies in SRAM ``i[4:2]``, word ``{f, i[5]}``, lane ``i[1:0]``, where lane l is bits 16l + 15 to 16l.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word
     - Lane 3 (63:48)
     - Lane 2 (47:32)
     - Lane 1 (31:16)
     - Lane 0 (15:0)
   * - ws k (0 to 7)
     - 2f + h (h = 0, 1)
     - sample 32h + 4k + 3
     - sample 32h + 4k + 2
     - sample 32h + 4k + 1
     - sample 32h + 4k

The loop SRAM holds two words per flow.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:16
     - Bits 15:0
   * - f (0 to 31)
     - integrator ``i``, signed, 16 fraction bits
     - ``freq[31:16]``
     - ``freq[15:0]``
   * - 32 + f
     - ``base``, 16.16 line cycles
     - ``setpoint``
     - spare

Delay sample
------------

The NCO phase is ``P = {count[15:0], acc[31:0]}``, 48 bits in line cycles with 32 fraction bits. ``delay_calc`` reads P and ``freq`` of the flow through the NCO read port as they stood at ``now_read``, the core time of the cycle that requests the read. The phase at capture is then

``Pc = P - freq x dt (mod 2^48)``, with ``dt = now_read - stamp``

where ``dt`` is taken from the low 24 bits of core time, modulo 2^24, and saturated at 0xFFFF core cycles. The stamp is 24 bits of core time, so it is unique for 126 ms, far longer than any descriptor waits in the 8-entry FIFO. The sender's phase and the raw delay, in 16.16 line cycles, are

``S = ts x M[class] (mod 2^32)``

``D = Pc[47:16] - S - base (mod 2^32)``

and the sample is ``clamp(0x8000 + (signed32(D) >>> shift[class]), 0, 0xFFFF)``. Both products are formed by iterative 32 x 8 multipliers, one byte per cycle, in the 4 cycles of the slot.

The whole calculation is modulo 2^16 line cycles. M is a whole number in units of 2^-16, so a wrap of the 32-bit RTP timestamp changes ``ts x M`` by a multiple of 2^32 and leaves S unchanged. A reordered packet gives its own correct sample from its own timestamp and stamp. Neither needs a base update.

The base is set once, by the first arrival of an enabled flow after its initialisation:

``base = Pc[47:16] - S - (sext(setpoint - 0x8000) << shift) (mod 2^32)``

so that this arrival's sample equals the setpoint. With a shift s above 16 the setpoint must lie within 0x8000 - 2^(31 - s) to 0x8000 + 2^(31 - s) - 1, since D is 32 bits and only those samples exist; the first sample of a setpoint outside that range wraps (shift 17 with setpoint 0x318F gives 0xB18F). The base is written on the next p3 edge of the loop SRAM. A same-flow base read before that write gets the pending value forwarded.

Window and selection
--------------------

``window_ctrl`` keeps a 6-bit write pointer and a 7-bit fill count (saturating at 64) for each flow in flops. The new sample is written at the write pointer, replacing the oldest, and then both rows are read. Slots at or above the fill count read as 0xFFFF. ``select_tree`` reduces each row to its K lowest, and ``select_merge`` merges the two lists and divides their sum by K exactly, by a reciprocal multiply where K is not a power of two. A flow whose fill count is below K gives no result, so neither the loop nor the lock state changes.

Loop update
-----------

The loop takes the error ``e = avg - setpoint`` (17 bits, signed). The gains kp and ki are 5-bit signed shift amounts, one pair for acquisition and one for tracking. ``x << s`` means ``x x 2^s``, rounded down for negative s.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Saturation
   * - ``e``
     - 17
     - signed integer, sample units
     - none needed
   * - ``i``
     - 32
     - signed, 16 fraction bits, offset from ``nominal[class]`` in ``freq`` steps
     - signed 32-bit
   * - ``freq``
     - 32
     - unsigned, 2^-32 line cycles per core cycle
     - unsigned 32-bit
   * - kp, ki
     - 5
     - signed shift, -16 to 15
     - none

The update is

``i' = sat_s32(i - (e << ki))``

``freq' = sat_u32(nominal[class] + (i' >>> 16) - (e << kp))``

Both terms subtract because a fast NCO raises the samples, which makes e positive. With the integral term added instead, e = +16, kp = 0 and ki = 8 would raise ``freq`` by one step every 16 updates, and the loop would run away.

The update is spread over the slot so that its last cycle stays short. The error and its threshold tests come first (c = 27), then the lock decision (c = 28), then ``e << ki``, ``e << kp`` and the nominal word (c = 29). In c = 30 the engine forms ``N = nominal[class] - (e << kp)`` and both saturated ends, ``sat_u32(N + 0x7FFF)`` and ``sat_u32(N - 0x8000)``. The last cycle (c = 31) computes ``i'`` and, in parallel,

``freq' = sat_u32((N x 2^16 + i - (e << ki)) >>> 16)``

with the three terms in one carry-save level and one adder. Where ``i'`` saturates, ``freq'`` is the matching precomputed end, which equals the formula above with the saturated ``i'``. ``{i', freq'}`` is written back at the next p0, and ``freq'`` goes to the NCO.

The gains follow the mode before the decision: tracking uses ``GAIN_TRACK``, and acquisition and holdover use ``GAIN_ACQ``. The update that locks a flow therefore uses the acquisition gains, and the update that unlocks it the tracking gains.

Lock, holdover and initialisation
---------------------------------

Each flow has a 2-bit mode (0 acquisition, 1 tracking, 2 holdover, 3 disabled), an 8-bit lock counter and a 4-bit age in flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - Event
     - Result
   * - acquisition
     - update with ``|e| < LOCK_THR``
     - lock counter + 1 (saturating at 255), and at or above ``LOCK_N`` (not 0) tracking, counter 0, ``IRQ_STATUS[3]``
   * - acquisition
     - update with ``|e| >= LOCK_THR``
     - lock counter 0
   * - tracking
     - update with ``|e| >= UNLOCK_THR``
     - acquisition, lock counter 0
   * - acquisition, tracking
     - age at or above ``HOLD_AGE`` (not 0)
     - holdover, counter 0, ``IRQ_STATUS[2]``, holdover job queued
   * - holdover
     - update (an arrival with an average)
     - acquisition, counter 0
   * - any
     - ``FLOW_EN`` bit 1 to 0
     - disabled, counter and age 0, pending jobs dropped, NCO keeps its word
   * - any
     - ``FLOW_EN`` bit 0 to 1
     - initialisation job queued

An arrival without an average (fill below K) changes neither mode nor counter. A slow tick every ``TICK_DIV`` + 1 core cycles (none when ``TICK_DIV`` is 0) advances the age of every flow whose ``FLOW_EN`` bit is set, saturating at 15. Every arrival that enters the window clears its flow's age at its lock decision, with or without an average, 29 core cycles after it leaves the FIFO (33 at K = 5 to 7), so a tick in between still ages the flow.

The NCO word is otherwise loaded only by updates, which come from arrivals. A flow that stops would never get its holdover frequency, and a newly enabled flow would be measured against an NCO with no frequency word. Two jobs on the loop SRAM's p3 edge cover these cases.

* Holdover job: read word f at a p3 edge, compute ``freq_h = sat_u32(nominal[class] + (i >>> 16))``, send it to the NCO in the next p2 and write it back (bits 31:0) at the next free p3. The integrator is never changed by a job. An update of the same flow drops a queued job and cancels a running one, because the update is newer, and a cancelled job never writes back.
* Initialisation job: write word f = ``{i = 0, freq = nominal[class]}`` on a p3 edge and load ``nominal[class]`` into the flow's NCO in the same slot. The ``FLOW_EN`` write itself clears the fill count, write pointer and base-valid flag, and the job sets the mode to acquisition with counter and age 0. Arrivals of the flow are dropped until the job has run.

Playout NCOs
------------

Each NCO is the phase accumulator of "Design a Signal Generator Using FPGA", section 4.5.2 and appendix D, where a counter advanced by a step word on every clock addresses a waveform table. Here the table is the accumulator's top bit alone. Every core cycle ``acc[31:0] += freq``, the carry out of ``acc`` advances a 16-bit line-cycle count, and ``play_clk[n]`` is ``acc[31]`` registered. The frequency register of each NCO sits behind its own clock gate, enabled by a load of that NCO. Loads come from a broadcast ``{flow, freq, valid}`` that the sources share by phase: arrival updates in p0, holdover jobs in p2 and initialisation jobs in p3. The frequency register holds a broadcast word four cycles after the cycle of the broadcast. The read port returns ``{count, acc, freq}`` of one NCO as it stood in the cycle of the request, 3 cycles later.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``core_clk``
     - 7.5 ns
     - everything but the two below, including the nine SRAMs
   * - ``arr_clk``
     - 10 ns, forwarded
     - beat capture, stamp synchronizer, FIFO write side
   * - ``ring_clk``
     - 40 ns
     - ring shifter, ring side of ``reg_file``

``arr_clk`` and ``ring_clk`` are asynchronous to ``core_clk``. Every crossing is a 2-flop synchronizer, a Gray-coded pointer or counter, or a held bundle behind a synchronized toggle. Each crossing is bounded by a 7.5 ns maximum delay with the clock latencies ignored. There are no clock groups and no blanket false paths.

Each domain has its own ``reset_sync`` (asynchronous assert, release after two edges). The ring domain follows the pad reset only. The core datapath follows the pad reset or ``core_soft_reset`` at once, and the arrival domain the pad reset or ``arr_soft_reset`` once the FIFO's write side has stopped. The FIFO's two sides are held by any of the three. A soft reset asserts in step with each side's clock: a ring flop set by either bit enters a ``sync_bit`` on ``core_clk`` whose flag stops the read side (no valid head, no pop), a second ``sync_bit`` carries that flag to ``arr_clk``, where it stops the write side and then asserts its reset and, at an arrival soft reset, the framing's; a third shows the read side that the write side is down, and only then are its pointers reset. Each soft request ends with its bit, so the release is as before: the sides are released by a handshake: each side leaves reset through its own synchronizer and runs once a ``sync_bit`` shows that the other side has left too. ``arr_capture`` accepts beats only while its own domain, the FIFO write side and the core datapath (synchronized into ``arr_clk``) are all out of reset.

In test mode a clock mux at the root of the arrival and ring domains selects ``core_clk``, and every ``reset_sync`` passes the pad reset straight through.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Purpose
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - all three at their periods
     - operation
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``core_clk`` at 40 ns only
     - scan shift at 25 MHz
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``core_clk`` at 40 ns only
     - scan capture, with no crossing exceptions

In capture every domain runs from ``core_clk`` through its own tree, so the synchronizers and Gray pointers become ordinary paths between trees of different insertion delay. Hold on them is repaired in the capture mode and signed off there.

Scan
----

There are 17 chains, scanned in on ``arr_data[15:0]`` and ``arr_valid`` (chain 16) and out on ``play_clk[16:0]`` through the ``scan_mux`` cells at the pads. Each chain stays in one domain, so no lockup latch is needed, and the arrival and ring domains have at least one chain each. With 9,863 flops a chain holds about 580. Flops are swapped to scan flops after the floorplan and stitched by location after global placement. No chain ends on a synchronizer's first stage. ``scan_en`` gets its own buffer tree, and it holds every SRAM enable off during shift.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - Window column
     - ws0 to ws7 as four facing pairs in one column, centred between the west edge and the east NCO band and between the south edge and the north NCO band. In each pair the lower SRAM is mirrored (MX, pins up) and the upper one is R0 (pins down), so both pin edges face a channel of 200 um. The channel holds the pair's 128 read flops and the first levels of the selection tree. The backs of neighbouring pairs touch at their halos.
   * - East of the column
     - ``select_merge``, centred on the column at the east mouths of the channels.
   * - North of the column
     - The loop SRAM (MX, pins up), halo to halo with the column at y of about 1,395 um, and ``loop_engine`` in a band between it and the north NCOs.
   * - West strip, about 420 um
     - ``arr_capture`` and its ``arr_clk`` tree within 100 um of the arrival pads, ``arr_fifo``, ``time_base``, ``delay_calc`` and ``window_ctrl``. The write bus (sample, lane mask, address) runs up the west mouths of the channels, registered once.
   * - East and north edges
     - NCO bands 150 um deep, each NCO behind its own pad.
   * - South edge
     - ``ring_port``, ``reg_file``, ``clock_reset`` and the test logic near their pads.

The SRAMs block Metal1 to Metal4 and have their pins on one long edge, which is why each pin edge faces the logic that it serves. The channels were first planned at 100 um, but the read data runs along them to the tree, and 100 um channels overflowed global routing by 21,885 tracks. At 200 um, with layer adjustments of 0.5 on Metal2, 0.3 on Metal3 and 0.15 above, the overflow fell to 117 tracks (see the run record on placement).

Clock tree
----------

``core_clk`` enters at the south side's westmost signal pad, at the south-west corner, nearly a core diagonal away from the north-east NCOs. A trunk on Metal4 and Metal5, at double width and spacing, runs from the pad to a hub at the west mouth of the column's middle channel, one stage every 500 um. The core's middle lies inside the SRAM column, where Metal1 to Metal4 are blocked, so the split stays at the mouth. From the hub, branches run to eight taps: each of the column's four pair channels, the middle of the west strip, the column's east mouth and the inner edge of each NCO band. Insertion must stay at 3.5 ns or less at the slow corner.

Every part of the trunk and its branches is built from one stage, ``sg13g2_buf_16``, repeated at most 250 um apart along the wire. A shorter branch therefore differs from a longer one only in wire and in the count of stages. The delay of a weak cell grows with the corner far more than that of a 16x stage driving a long wire, so branches matched with weak cells at the slow corner part at the fast one (release 1.1: flop spread 0.136 ns slow, 0.209 ns fast). Branches built from one stage keep their match at every corner. After the tree, each flop branch is balanced by whole stages toward the latest. On the routed layout the branches are balanced again on extracted wires, to targets that are taken once before the first change, so that the middle of the flops does not follow the branches that a round has just moved. A change of size can slow a branch at full size by a stage or more but hardly speed it up, so each flop branch is given the count of stages that leaves it at its target or early by no more than the sizes of its own cells can take up, and those sizes then slow it onto the target. Where the sizes cannot reach that far, the branch takes the count that lands it nearer its target. A branch's own cells are its tap and the chain in front of its tap or NCO gate, up to the first net that also feeds another branch. The chain ahead of that net is shared: a tap's chain also feeds the NCO gates of its band, and a resize there moves them all with the tap. The balance stages stand together at the pin that they feed and drive almost no wire, so besides ``sg13g2_buf_4`` to ``sg13g2_buf_16`` they may take ``sg13g2_buf_2`` and ``sg13g2_buf_1``, which slow a stage by up to 0.11 ns at the slow corner with a slew of 0.13 ns at most. The NCO gates of a band hang in groups of eight on a buffer each, and the first stage in front of a gate loads the group's net. A smaller first stage speeds up that net and the group's other gates with it, by up to 0.06 ns for a whole group, so the branches are trimmed again until no change of size remains, and a third round only trims (run record "Flop spread of the core clock"). The tree builder makes the leaves under each tap, at most 8 loads to a net. Leaves differ in depth from tap to tap, so the figure to hold is the spread of flop arrivals: 0.15 ns or less at every corner, and no larger at the fast corner than at the slow.

The SRAM clock pins hang on a branch of the same stages that leaves the trunk at its last stage ahead of the hub. Its root drives one long net down the column's west side to a feed stage for each channel, and each feed stage drives the channel's trim stage and driver at the channel's mouth. An early SRAM clock gains read setup and write hold at once. The SRAM Liberty has no latency attribute, but the macro's internal clock lags its pin, so the clock report gives skew twice: by pin arrival, and with an internal latency L added at each SRAM, read from its Liberty as the midpoint of the ``A_DIN`` setup and hold window (0.918 ns at the slow corner). For a lead x of the SRAM pins on the middle of the flops and a flop spread S, the skew by pin is about x + S/2 and the skew with latency about L - x + S/2. The two are equal at x = L/2, about 0.46 ns, where both reach the bound (S + L)/2, 0.53 ns for S = 0.148 ns, within 0.6 ns. L is the largest latency of the nine, as in the clock report's bound. The pins should arrive within 0.01 ns of each other. The channels lie 50 to 650 um from the root along the long net, so each channel is brought to the latest of them at full size by the sizes of its trim stage and driver, and the nine pins together to the lead by the sizes of the branch's stages, on estimated wires after the tree and on extracted wires after routing. The feed stages keep their size, and the branch's first stage, a load of the trunk, and its root keep theirs on the routed layout, so that a trim there routes neither the trunk nor the long net anew. The feed stages stand west of the halo with the root, away from the write bus at the channel mouths, where a routed trim once moved two channels' arrivals on the long net by 0.08 ns (run record "SRAM clock channels"). Write hold that remains is repaired with delay cells on the write-bus trunks before they fan out to the SRAM pins.

In test mode the arrival and ring domains are clocked from ``core_clk`` through their clock muxes. The muxes are fed from an early tap of six stages on the trunk ahead of the hub, set 0.3 ns ahead of the flops at the slow corner. This keeps the arrival capture flops early in shift and capture at the fast corner, where scan-in data may change right after the edge, so that the delay cells that hold those inputs stay few, since they also sit on the functional arrival bus. The arrival pads' window is budgeted per corner and mode. The table gives the worst slack of sign-off's paths from ``arr_data`` and ``arr_valid`` (``scripts/pad_window.py``) in release 1.1's rebuild and in release 1.2's release run (run record "Release 1.2"). Scan-in hold at the slow and typical corners has 0.33 and 0.16 ns, and every other check of these pads more than 1.5 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - Functional setup, slow corner, ``arr_data`` and ``arr_valid``
     - +1.031 ns
     - +1.371 ns
   * - Scan-in hold in shift and capture, fast corner
     - +0.078 ns
     - +0.063 ns

The ``arr_clk`` tree stays short, with 3.5 ns insertion and 0.5 ns skew or less. Hold at the arrival and ring input pads is repaired with delay cells on those inputs.

Hold on core register-to-register paths is repaired on the capture side of paths with 1 ns or more of setup slack at the slow corner, and the repair never takes a path's setup slack below that. A miss on a path with less must be mended at the clock arrivals that cause it, or with a hold cell where no clock can move, and the flow makes neither change on its own. After each hold repair, at the clock tree, routing and ECO stages, the flow lists in ``hold_cells.rpt`` every hold cell that the repair added, with the path through it and its endpoint's hold slack before and after, then every path left under its hold margin with both slacks, and stops if one of them fails. Hold buffers of every kind must stay under 8% of the standard-cell area, and releases 1.2 and 1.3 aim at 1.0%.

Clock gating
~~~~~~~~~~~~

Synthesis infers clock gates (``sg13g2_slgcp_1``) on the enables of registers that hold their value, at most 8 registers to a gate. Each gate's test enable joins the ``scan_en`` tree, and each gate passes the clock while its registers' reset is asserted. A register whose enable has less setup slack than 0.45 ns plus the gate's clock lead stays ungated (``constraints/synthesis/ungated_registers.txt``, written from release 1.1's timing with a 0.30 ns lead). The arrival domain and most of the configuration registers stay ungated, because their enables come from registers of other clocks. The 32 NCO gates of the RTL keep their tap-level buffers.

A gate's registers must arrive with the free flops of its tap. The kit has one gate size, whose delay grows steeply with its load, and the tree builder can take a sink's insertion delay only from Liberty. Release 1.2's gated trial missed the spread target (0.263 ns at the slow corner) for three reasons, which a trace of every gate and leaf showed (run record "Release 1.3"): the gates' own delays ranged from 0.15 to 0.70 ns with their loads, synthesis grouped a gate's registers by enable and bit order so that 47 gates reached registers over 200 um apart, and the free flops themselves lost their balance when the gates took their places. Each has its own remedy.

Gate load
   ``sg13g2_slgcp_1`` reaches sign-off's clock-pin slew limit of 150 ps at the typical corner near 35 fF of load. Eight scan-flop clock pins take 23.5 fF (2.94 fF each), and the wire of a group adds 10 fF or more, so a gate cannot drive its registers at a full group. Each gate therefore drives one leaf buffer placed amid its registers, and the buffer drives the registers. The gate's load is then the buffer's input and a short wire, 3 to 19 fF, at which the gate's own delay varies by less than 0.1 ns. The buffer's size (``sg13g2_buf_1`` to ``sg13g2_buf_16``) trims its group. ``sg13g2_buf_1`` reaches 150 ps near 35 fF as the gate does, so it is tried only on a leaf net of 28 fF or less, which keeps a fifth of the limit in hand for the routed wire.

Placement weight
   Global placement is given each gate with its registers as one cluster, which it keeps together as it spreads the cells. The registers behind a gate then span 62 um at most (half the perimeter of their box), against 1,325 um in release 1.2's placed netlist, and no gate is copied after placement. Copies per 100 um group had lost 21 enables to setup in release 1.2's trial, because each enable then fans out to all of its copies.

Balance at the registers
   The tree builder balances each gate's clock pin together with the delay behind it. After the tree, each gated group is brought to the middle of its tap's free flops by its leaf buffer's size, on estimated wires after the tree and on extracted wires after routing. The branches are balanced by whole stages after the tree and after routing, and on the routed layout each flop branch is then trimmed by the size of its own cells (its tap and the chain in front of it up to the first net that also feeds another branch), on extracted wires, which a change of size leaves in place, as in the ungated build. The SRAM branch is trimmed as described above. A change on the routed layout legalizes only the cells that it added, resized or moved, so that their neighbours, clock cells among them, keep their places and wires.

Spread budget
   The 0.15 ns spread target is split into a budget for the free flops and one for the gated groups' residual offset, held at every corner. The registers behind one gate arrive within 0.006 ns of each other, and the leaf sizes move a group in steps of 0.01 to 0.03 ns, so a group can be held within 0.05 ns of its tap's middle. The free flops get 0.13 ns, which release 1.2's ungated tree already met at the typical and fast corners and missed by 0.018 ns at the slow one. The gated groups may then reach 0.01 ns beyond the free flops' earliest and latest arrivals, which leaves the sum within 0.15 ns. The fast corner takes the same budget and must stay no larger than the slow.

Enables
   Post-tree timing sees each gate's real lead, 0.31 to 0.41 ns at the slow corner, the gate's own delay and its leaf together. The exclusion rule is applied again on the placed netlist with that lead: a gate stays only where its enable keeps 0.45 ns of setup slack against the gate's clock pin. The gate table of the run record lists every gate with its registers, their span, its load, its lead and its enable's slack.

Power budget
   The run record "Clock gating power budget" splits release 1.2's power and the gated trial's item by item, and projected the gated layout without copies and with a leaf buffer behind each gate at 66.67 mW, under the 67.5 mW goal by 0.83 mW. The 213 bits left ungated for small groups are the reserve, worth about 0.5 mW once their own gates are paid for. Sign-off's power of gated layout G2 (run record "Release 1.3") came to 65.65 mW: the 2,066 gated registers drew 2.61 mW where release 1.2's free flops drew 5.7 uW each, the enable multiplexers' removal took 0.89 mW off the logic, and the tree's leaves and upper levels drew 1.6 mW less, while the gates cost 1.11 mW and their leaf buffers 0.76 mW.

Gating is accepted only when the clock report meets the spread and skew targets at every corner. Seven gated layouts were built for release 1.3 (run record "Release 1.3"). The best met the spread (0.133, 0.111 and 0.108 ns at the slow, typical and fast corners) and drew 65.65 mW, but its SRAM pins led the flops by 0.08 ns too much, which took the core skew by pin to 0.602 ns. The fixes of the later layouts (finer SRAM trim, split tree nets, setup repair up to the goal, locked legalization of route changes, gates moved up the tree) each mended their item, while the spread moved between 0.159 and 0.254 ns from run to run with the balance of the NCO branches and of the routed flop branches. Release 1.3 is therefore built without gating, as release 1.2 was, and the power goal stays open.

Power
-----

The core ring and mesh are on TopMetal1 (vertical) and TopMetal2 (horizontal), fed from the four VDD and four VSS pads. Standard-cell rails are on Metal1, with Metal5 straps where the mesh does not reach. Every SRAM gets Metal5 straps across its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Two TopMetal2 lines, power straps and rings included, keep 5 um apart where one is wider than 5 um and they run side by side for over 50 um (the kit's rule TM2.bR). The static drop must be 3% or less on each rail, fed from the pads alone. The chip is flat, so the whole 3% belongs to this level.

Size and outline
----------------

The outline is derived from the synthesis at K = 2 (commit affc22b), with the plan's first estimate beside it. The first synthesis at K = 4 gave 51,283 standard cells and 9,748 flops; K was then set to 2, the value in the accepted range that comes nearest the estimate (see the run record on the choice of K).

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Synthesis at K = 2
   * - Flops
     - about 6,800
     - 8,887
   * - Standard cells
     - about 31,000
     - 46,222
   * - Standard-cell area, flops counted as scan flops
     - 0.76 mm2
     - 0.919 mm2
   * - SRAMs with 10 um halos
     - 0.61 mm2
     - 0.611 mm2
   * - Core side at 52%
     - about 1,620 um
     - 1,715.5 x 1,716.1 um
   * - Die side
     - about 2,070 um
     - 2,437 um

The synthesized cells take 0.781 mm2. Their flops (``sg13g2_dfrbpq_1``, 49.0 um2) become scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2) right after the floorplan, so the outline counts them at the scan flop's area, which brings the cells to 0.919 mm2. Each SRAM with its halos takes 804.5 x 84.4 um, and the nine take 0.611 mm2. At 52% starting utilization the core is (0.919 + 0.611) / 0.52 = 2.94 mm2, a square of 1,715.5 um rounded up to the site grid and 1,716.1 um to the row grid. The floorplan script makes this computation from the netlist itself and prints the outline. The outline has been frozen since the RTL freeze of release 1.0, so the floorplan step and its check stop on a netlist that overfills the frozen core by more than a point and note one that lies under the target. Release 1.2's netlist starts at 52.0%, and the clock-gating trial's at 50.7%.

Around the core each side has 40 um for the core ring, the 180 um deep pad cells, and 70 um each for the bond pads and the seal ring offset, 360 um in all. The die is therefore 1,716 + 2 x 360 = 2,437 um square (5.94 mm2), with a core of 2.944 mm2. Its pad rows are about 1,716 um long, so the 20 sites of a side have a pitch of about 86 um. Twenty 80 um pads with a 1 um filler beside each would need a die of only 2,261 um, so the core sets the die.

Of the flops, 3,176 are in the NCO bank, about 99 for each NCO. With its scan flops and adders an NCO takes about 7,500 um2, against roughly 100 x 150 um = 15,000 um2 of band behind its pad, so the bands start about half full.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, hold at the fast corner with 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Budget
   * - SRAM read to read register
     - 7.5 - 0.2 (uncertainty) - 5.2 (clock to ``A_DOUT``, slow) + 0.4 (early SRAM clock) = 2.5 ns for OCV, the wire across the channel and setup.
   * - Loop update
     - One cycle, 7.3 ns, from the loop SRAM's read register: the 34-bit integrator subtract with its saturation test, in parallel with the three-operand frequency sum through one carry-save level and one adder, then the select between that sum and the precomputed ends.
   * - Selection tree
     - Two or three 16-bit compare-exchange levels between pipeline registers.
   * - Clock insertion
     - Pad 0.4 ns and trunk to the farthest tap about 1.5 ns leave about 1.6 ns for the leaves, within 3.5 ns.
   * - ``play_clk``, ``irq`` out
     - Pad in 0.4 + insertion 3.5 + flop 0.5 + test mux 0.3 + pad out 4.3 (16 mA pad into 10 pF, slow) = 9.0 ns, about 9.6 ns with OCV, against 12 ns.
   * - ``arr_data``, ``arr_valid`` in
     - Valid from 4.5 ns before to 1.0 ns after ``arr_clk`` at the pads. The capture flops sit within 100 um of the pads, and hold is repaired on the inputs.
   * - ``ring_out``, ``ring_in``
     - Out between 2 and 12 ns after ``ring_clk`` at the pads. At the fast corner the output path gives about 1.5 ns unaided, so hold repair adds delay on ``ring_out`` against its minimum output delay. ``ring_in`` is held 2 ns after the edge.
   * - Shift
     - Scan inputs change 0 to 10 ns after the 40 ns edge, and scan outputs must be valid 10 ns before the next edge.

The 10 pF board load is above the output pads' Liberty capacitance limit (2.095 pF for the 16 mA pad, slow; 4.21 pF typical, 6.50 pF fast) but inside their delay tables (1 to 15 pF), which give 4.27 ns rising and 4.05 ns falling into 10 pF at the slow corner. Each output pad's outside pin is therefore exempted from the capacitance check with that reason and held to the tables' range.

Simultaneous switching of the output pads
-----------------------------------------

Every ``play_clk`` edge falls on a ``core_clk`` edge, so the 16 playout clocks of the north or the east side can switch on one edge, and in scan shift all 34 outputs can, because the chains hold every flop, the NCO output registers included. The current of these edges flows through the package leads of the IO supply pads and bounces the pad ring's IOVDD and IOVSS against the board. You see the bounce as a glitch on a quiet output, as a later edge on a switching one, and, through the input pads' protection diodes, at the input receivers. ``scripts/pad_switching.py`` (``make pad-switching``) measures it in a transient deck of the whole pad ring, and the limits below are the specification's.

Deck
~~~~

The deck is built from the kit's SPICE netlists of the input, output and supply pads and the kit's device models, which it includes where they lie, and it runs in ngspice 45 through the kit's own start file. Each deck holds every pad of the plan at its site:

- The pad ring's IOVDD, IOVSS, VDD and VSS rails as resistive and inductive segments between the pad positions and the die corners, with the resistance of the pad LEF's rail bands and the technology LEF's sheet resistance, as in the pad supply estimate of the integration notes (0.143, 0.125, 0.735 and 0.735 ohm/mm).
- Each supply pad through its own bond wire and package lead to the board planes, with board decoupling at each supply lead.
- Each output through its own bond wire and lead into 10 pF on the board, its ``c2p`` driven by a core-level ramp of 0.17 ns (10 to 90%) referred to its local core ground.
- Each input driven low or high from a board source through its own lead, its ``p2c`` loaded with 24 fF and observed against its local core rails.
- The core supply, because the output pads' predrivers return their gate charge through core VSS: every VDD and VSS pad feeds a core grid node that holds the core's on-die capacitance and its DC current.

A stagger is read from the plan's ``stagger`` column. The offset of a group is the sum of its delay cells' delays at that corner from the standard-cell Liberty, each cell loaded by the next cell's input and the last by the pad's ``c2p``, starting from the 0.17 ns core slew. For ``sg13g2_dlygate4sd3_1`` into a pad this gives 0.38 ns at the fast corner and 0.81 to 0.84 ns at the slow corner.

The corners are slow (MOS ss, core 1.08 V, pad 3.0 V, 125 C), typical (tt, 1.20 V, 3.3 V, 25 C) and fast (ff, 1.32 V, 3.6 V, -40 C), with the kit's diode corner of the same name and its typical resistors.

Package and board
~~~~~~~~~~~~~~~~~

The kit has no package model, so the package is an assumption. The chip goes into an 80-pin LQFP of 12 mm body.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Value
     - Derivation
   * - Bond wire
     - 2.6 nH, 0.12 ohm
     - 25 um gold wire of about 2.5 mm from the die's pads (2.44 mm die) to the lead tips. A round wire has L = 0.2 l (ln(2l/r) - 0.75) nH with l in mm, and gold gives 50 mohm/mm at this diameter.
   * - Lead
     - 2.5 nH, 2 mohm
     - About 3.5 mm of copper lead, 0.22 x 0.127 mm, from its tip to the board. A flat strip has L = 0.2 l (ln(2l/(w+t)) + 0.5) nH.
   * - Lead and bond wire, the stated LQFP figure
     - 5.0 nH, 0.13 ohm
     - The sum, taken for every lead, signal and supply alike. Corner leads are longer and middle leads shorter.
   * - Mutual inductance between leads
     - none
     - Neighbouring leads whose currents flow the same way (outputs switching together) couple to a larger effective inductance, and a supply lead beside the signal lead whose return it carries couples to a smaller one. Neither is modelled. The sweep covers the uncertainty.
   * - Pad ring rails
     - 0.5 nH/mm, 1 fF/um
     - A 50 um wide band of 1 mm has about 0.84 nH of partial self-inductance by the strip formula, less the mutual inductance of the neighbouring rail that carries the return current. The capacitance is that of the Metal3 to TopMetal1 bands over the field, placed from IOVDD to IOVSS, from VDD to VSS, and from IOVSS and VSS to the substrate.
   * - Board decoupling
     - 100 nF, 1 nH, 20 mohm at each supply lead
     - One 0402 ceramic capacitor per supply pin, its inductance including its vias. Each lead reaches its plane through 0.2 nH of via, and each plane is fed by a regulator through 5 nH and 20 mohm with 10 uF of bulk capacitance.
   * - Input source impedance
     - 50 ohm
     - An LVCMOS driver of about 25 ohm behind a 22 to 33 ohm series resistor. A higher impedance lets the pad follow the on-die rails more closely through its diodes.
   * - Core
     - 1 nF, 0.5 ohm, 62.8 mA, 0.2 ohm per pad
     - 75.36 mW at 1.2 V is 62.8 mA. The switched capacitance is 75.36 mW / (1.2 V)^2 / 133.33 MHz = 0.39 nF per cycle, and the idle cells hold about two and a half times as much between the rails. Sign-off's static IR drop of 3.54 mV at 62.8 mA gives 56 mohm for the four pads in parallel, about 0.2 ohm for each pad's path into the grid.

Every case is swept over a lead inductance of 0.5, 1, 2, 3, 4, 5, 6, 8 and 10 nH, applied to every lead, bond wire included. A case starts at the stated 5.0 nH, climbs the sweep while it passes and descends while it fails. The values below the first one that passes are taken to pass and are not run, unless ``--from-bottom`` is given. The result of a case and corner is the largest inductance at which it and the lower values run meet the budget. A deck takes 80 to 250 s, so one corner at one inductance (24 cases and the reference edges) takes about 14 minutes at 8 threads, the three corners at the stated inductance about 45 minutes, and the full sweep several hours. ``make pad-switching`` therefore runs outside ``make signoff``, and the release run calls it as a target of its own.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Measure
     - Limit
     - Slow, typical, fast
   * - Quiet output held low, peak above board ground
     - Half of the 0.8 V that an LVCMOS 3.3 V receiver leaves below its input low limit
     - 0.40, 0.40, 0.40 V
   * - Quiet output held high, droop below the corner's pad supply
     - Half of the margin above the receiver's 2.0 V input high limit, (VDDIO - 2.0) / 2
     - 0.50, 0.65, 0.80 V
   * - Input ``p2c``, deviation from its level against the local core rails
     - Never crosses half the core supply
     - 0.54, 0.60, 0.66 V
   * - Push-out of a switching output's edge
     - 12 - 0.45 - 8.37 - 1.05 x (largest group offset at the slow corner) - (the drive's extra delay at the slow corner)
     - 3.18 ns with 30 mA pads and no stagger

The push-out is the last 50% crossing of a switching output on the board, less the same crossing of an output of the same drive switching alone in the same deck, both measured from the core-side 50% point of the output's own ramp. The reference output is the one of its drive nearest to an IOVSS pad. The push-out adds to the clock-to-out, which must stay at 12 ns or less into 10 pF at the slow corner with the +0.45 ns setup goal kept, and 8.37 ns is release 1.3's slow-corner clock-to-out of ``play_clk``. The 16 mA pad is 0.16 ns slower than the 30 mA pad at 10 pF and the slow corner. The limit is applied at every corner, which is conservative.

The stagger's room is set at the slow corner, where a delay cell is about 2.2 times slower than at the fast corner, 2.33 times with OCV. The fast-corner spread of all groups must therefore stay within

   (12 - 0.45 - 8.37 - push-out - extra pad delay) / 2.33

which is 1.36 ns before push-out with the 30 mA pad. One ``sg13g2_dlygate4sd3_1`` (0.38 ns fast, 0.84 ns slow) leaves 12 - 0.45 - 8.37 - 0.88 - 0.16 = 2.14 ns of push-out for 16 mA pads in two groups, and two in a chain (0.64 ns fast, 1.43 ns slow) leave 1.52 ns for three groups.

Cases
~~~~~

Each plan runs these cases at the three corners:

- Per side with playout clocks, 15 outputs rising together and falling together, with the 16th held low and then high, once the output nearest to the side's IO supply pad of the held level's rail and once the farthest (a side without one counts from the nearest on the ring), with every input at the held level.
- All 32 playout clocks together, rising and falling, with every input low and then high and ``irq`` and ``ring_out`` held at the inputs' level.
- Scan shift, all 34 outputs switching on one edge, with every input low and then high.

Every input is a victim in every case, ``core_clk``, ``arr_clk``, ``ring_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode`` among them, and every quiet output is a victim as well. A case fails when any of them misses its budget, when any simulation fails or does not converge, or when any measurement is missing, and ``make pad-switching`` fails when any case's largest passing inductance is below 5.0 nH.

Convergence
~~~~~~~~~~~

The clamps' gate diodes (``XDGATE``) and the pads' ESD diodes use the kit's ``dantenna`` and ``dpantenna`` models. Their breakdown parameters (``bv`` 11.64 V and 12.14 V, soft with ``nbv`` up to 48.9) cannot be fitted by ngspice at these diode sizes. The fitted breakdown voltage comes out below zero, so the breakdown branch switches on three thermal voltages into reverse bias with a step in current. At -40 C the step is about 37 pA for a clamp's gate diode, and behind the model's 714 kohm of series resistance it already stalls Newton's iteration while the clamp gate settles at IOVSS. At 125 C the step is ten times larger, from 0.3 pA at 100 mV of reverse bias to 380 pA at 110 mV. A DC sweep of one gate diode alone at 125 C from 200 mV of reverse bias fails gmin and source stepping at its first point and then stalls (tried with gmin at 1 fS and 1 pS), and the full deck either stops with the time step too small or crawls at steps of about 0.1 ps (the falling reference edge had reached 4.3 ns of 12 ns after 900 s).

The deck therefore defines ``dantenna`` and ``dpantenna`` itself, ahead of the kit's library, which ngspice then ignores. The definitions are written at run time from the kit's model file, with the same geometry and every parameter kept except ``bv``, ``ibv``, ``nbv`` and ``tcv``. No diode in the ring sees more than the pad supply and its bounce in reverse, far below either breakdown voltage, so dropping the branch removes only the fitting artefact. With the kit's model the gate diode carries 2.1 nA at 3.0 V and 125 C, nearly all of it from this branch. Without the branch a DC sweep from 3.6 V of reverse bias converges and carries only the current of its gmin.

In the slow-corner run of release 1.4's pad plan at 5.0 nH (``--corners slow --sweep stated`` at 3 threads, 1850 s wall, every case passing), the reference edges and every case with a rising edge or the inputs low finished at 10 nS in 118 to 189 s. The falling cases with the inputs held high still stop with the time step too small at 10 nS and finish at 100 nS, in 327 to 371 s with the failed attempt. That second cause has not been traced. At the fast corner the new diodes leave the figures of ``N15_rise_high_next`` and of both reference edges within 0.06%.

The deck runs with Gear integration and gmin at 10 nS, the settings of the fast-corner figures in the run records. A deck that fails, or that has not finished after 400 s, runs again at 100 nS and then at 1 uS. At 3.6 V that leaks 0.36 uA per diode element, under 0.5 mA over the whole ring. The case table records the gmin of each run.

The full deck needs three more settings. The kit's resistors take their body to a node ``sub!`` that its netlist leaves floating, which makes the matrix singular, so the deck declares it global and ties it to board ground. Each ring node gets its rail capacitance, because a corner node joined only by two inductors failed to converge. The KLU solver factors the deck's matrix about 13 times faster than the default sparse solver (3.4 against 46 ms for each iteration).

Release 1.4 pad ring
~~~~~~~~~~~~~~~~~~~~

Release 1.4 uses 16 mA output pads, staggers the playout clocks in four groups and gives each of the
north and east sides two IO supply pairs. The deck decided each step (run record "Pad switching"):
two pairs on each playout side with 16 mA pads halve the glitch of 15 falling outputs on a quiet
output held low against release 1.3, and each further group takes some of what is left, less each
time, because a 16 mA edge into 10 pF takes about 1 ns at the fast corner and the groups' edges
overlap more as the spread grows. Four groups leave 0.38 V on the north side, 0.42 to 0.43 V on the
east side and 0.69 V with all 32 falling, at the fast corner and 5.0 nH.

A group's offset is a chain of ``sg13g2_dlygate4sd3_1`` between the scan-out multiplexer and the pad,
one cell more for each group, so the four groups are 0, 0.39, 0.63 and 0.88 ns apart at the fast
corner and 0, 0.82, 1.40 and 1.97 ns at the slow corner. Every playout side holds four outputs of
each group, interleaved along the side so that no two neighbouring outputs switch together. The latest group at the slow corner with OCV takes 1.05 x 1.97 = 2.07 ns, and the
16 mA pad 0.16 ns more than the 30 mA pad, which leaves 12 - 0.45 - 8.37 - 2.07 - 0.16 = 0.90 ns of
push-out, against 0.37 ns measured at the fast corner. Release 1.3's sign-off put the latest
``play_clk`` at 7.85 ns and ``irq`` at 8.31 ns, so the 8.37 ns of the budget holds for both.

``irq`` takes one delay cell and switches with group 1. ``ring_out`` stays in group 0: it is timed from
``ring_clk``, with 1.98 ns of setup slack at the slow corner in release 1.3, which a chain of three
cells and the slower pad (2.23 ns) would take. The synthesis script and the floorplan keep the delay
cells (dont-touch), and the NCO band places them with their NCO, next to the pad.

The eight supply pads that move keep the requirements' table: the north and east sides trade their
core pads for a second IO supply pair, and the south side takes three core pairs in the sites of its
two IO pairs. The west and south inputs then have no IO supply pad on their side, and the deck holds
them as victims in every case. Sign-off's IR drop check measures the core feed from the west and
south pads.

No plan judged meets the budget at the stated 5.0 nH: the falling cases with a quiet output held low
miss it, most of all with all 32 playout clocks falling, because the four IOVSS leads carry the
return of every falling edge whatever side they sit on, and the stagger's room is used up. Only a
smaller lead inductance or fewer outputs switching on one edge close it. The target stays open in
``signoff/pending`` with the largest inductance that each case meets (run record "Release 1.4").

