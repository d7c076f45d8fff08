Rovereto-ACR integration notes
==============================

Rovereto-ACR (``acr_chip``) is a flat IHP SG13G2 die of 2,440 x 2,440 um with
a ring of 74 pads. It takes arrival descriptors on a 16-bit bus with a
forwarded clock, drives 32 playout clocks, and is configured over a
daisy-chained register ring. These notes tell you what you need to put the die
in its package, on a board and under a tester, and what the hand-off views
hold. The behaviour at the pads and registers is specified in the Rovereto-ACR
interface specification, and these notes refer to its sections rather than
repeat them.

Every figure below names the run that gave it. Today that is the release run
of release 1.5 (run record "Release 1.5"), whose hand-off views were read back
on the same build. Release 1.5 is release 1.4's chip with three faults of the
RTL mended (``MEM_CMD`` decoding, and soft resets that assert in step with each
domain's clock), laid out again at release 1.4's outline, core, macro places,
power grid and pad ring, with 16 mA output pads in four staggered groups
(section Package and pads). Clock gating is built but off. The tables hold the
figures, so that you can refresh them from a later run.

Package and pads
----------------

The die goes into an 80-pin LQFP. The pad ring has 80 sites, 20 on each side
at a pitch of 90 um, and 74 of them hold a pad. The six eastmost sites of the
south side are empty. Each pad has its own 70 x 70 um bond pad on TopMetal2,
outside the pad cell, 70 to 140 um in from the die edge and centred on its
site. Site k of a side is centred (320 + 90 (k - 0.5)) um from the die's lower
or left edge. Exact centres are in the run record "Pad list".

Bond every pad to the lead that faces its site, one wire per pad, so that
the 20 leads of each package side follow the 20 sites of the die side in the
same order. No two pads share a lead, and the six leads that face the empty
south sites stay unconnected. Every supply pad gets its own lead, because the
IR drop figures assume that each one is fed. The lead numbers themselves
follow the package drawing.

The sites in the order of the pad script, with west and east counted from
south to north and north and south from west to east:

.. list-table::
   :header-rows: 1

   * - Site
     - West
     - North
     - East
     - South
   * - 1
     - ``arr_data[0]``
     - ``play_clk[31]``
     - ``play_clk[0]``
     - ``core_clk``
   * - 2
     - ``arr_data[1]``
     - ``play_clk[30]``
     - ``play_clk[1]``
     - VSS
   * - 3
     - ``arr_data[2]``
     - ``play_clk[29]``
     - ``play_clk[2]``
     - VDD
   * - 4
     - ``arr_data[3]``
     - ``play_clk[28]``
     - ``play_clk[3]``
     - ``core_rst_n``
   * - 5
     - ``arr_data[4]``
     - IOVSS
     - IOVDD
     - ``ring_clk``
   * - 6
     - ``arr_data[5]``
     - ``play_clk[27]``
     - ``play_clk[4]``
     - ``ring_in``
   * - 7
     - ``arr_data[6]``
     - ``play_clk[26]``
     - ``play_clk[5]``
     - VDD
   * - 8
     - ``arr_data[7]``
     - ``play_clk[25]``
     - ``play_clk[6]``
     - ``ring_out``
   * - 9
     - VDD
     - ``play_clk[24]``
     - ``play_clk[7]``
     - VSS
   * - 10
     - ``arr_clk``
     - IOVDD
     - IOVSS
     - ``irq``
   * - 11
     - VSS
     - IOVSS
     - IOVDD
     - VDD
   * - 12
     - ``arr_valid``
     - ``play_clk[23]``
     - ``play_clk[8]``
     - ``test_mode``
   * - 13
     - ``arr_data[8]``
     - ``play_clk[22]``
     - ``play_clk[9]``
     - VSS
   * - 14
     - ``arr_data[9]``
     - ``play_clk[21]``
     - ``play_clk[10]``
     - ``scan_en``
   * - 15
     - ``arr_data[10]``
     - ``play_clk[20]``
     - ``play_clk[11]``
     - open
   * - 16
     - ``arr_data[11]``
     - IOVDD
     - IOVSS
     - open
   * - 17
     - ``arr_data[12]``
     - ``play_clk[19]``
     - ``play_clk[12]``
     - open
   * - 18
     - ``arr_data[13]``
     - ``play_clk[18]``
     - ``play_clk[13]``
     - open
   * - 19
     - ``arr_data[14]``
     - ``play_clk[17]``
     - ``play_clk[14]``
     - open
   * - 20
     - ``arr_data[15]``
     - ``play_clk[16]``
     - ``play_clk[15]``
     - open

Every pad is a cell of the kit's SG13G2 IO library.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Pads
     - Use
   * - ``sg13g2_IOPadIn``
     - 24: ``arr_clk``, ``arr_valid``, ``arr_data[15:0]``, ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_in``, ``test_mode``, ``scan_en``
     - input
   * - ``sg13g2_IOPadOut16mA``
     - 34: ``play_clk[31:0]``, ``ring_out``, ``irq``
     - output, 16 mA drive, rated for a 10 pF board load
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 4 each
     - core supply VDD and ground VSS
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 4 each
     - pad supply IOVDD and ground IOVSS, which feed only the pad ring

.. list-table:: Supply pads by side
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Outputs on the side
   * - West
     - 1
     - 1
     - 0
     - 0
     - 0
   * - North
     - 0
     - 0
     - 2
     - 2
     - 16
   * - East
     - 0
     - 0
     - 2
     - 2
     - 16
   * - South
     - 3
     - 3
     - 0
     - 0
     - 2

Release 1.4 moved eight supply pads against release 1.3 (north and east sites 10 and 11 from the
core supply to the pad supply, south sites 7, 9, 11 and 13 from the pad supply to the core supply,
counted from 1 as above). The interface specification, section Pads, lists each one.

The core supply is 1.20 V nominal (1.08 V at the slow corner, 1.32 V at the
fast one) and the pad supply 3.3 V nominal (3.0 V and 3.6 V).

Board timing
------------

The interface specification, section Pad timing, gives the requirements at the
pads, and the functional constraints hold the layout to them. Every output
drives a 10 pF board load, and every input is assumed to have a 0.5 ns edge.

.. list-table::
   :header-rows: 1

   * - Pads
     - Clock
     - Requirement at the pads
     - Constraint
   * - ``arr_data``, ``arr_valid``
     - ``arr_clk`` (100 MHz, forwarded with the data)
     - valid from 4.5 ns before to 1.0 ns after the rising edge
     - input delay 5.5 ns maximum, 1.0 ns minimum
   * - ``ring_in``
     - ``ring_clk`` (25 MHz)
     - changes between 2 ns and 12 ns after the rising edge
     - input delay 12 ns maximum, 2 ns minimum
   * - ``ring_out``
     - ``ring_clk``
     - changes between 2 ns and 12 ns after the rising edge
     - output delay 28 ns maximum, -2 ns minimum
   * - ``play_clk[31:0]``, ``irq``
     - ``core_clk`` (133.33 MHz)
     - changes no later than 12 ns after the rising edge
     - output delay -4.5 ns maximum, 0 ns minimum

The arrival bus is source-synchronous: the sender forwards ``arr_clk`` with
the data, so match the lengths of its 18 lines. The register
ring is system-synchronous: one 25 MHz ``ring_clk`` reaches the host and every
device, and each device's ``ring_out`` feeds the next one's ``ring_in``. Note
that the specified windows of ``ring_out`` and ``ring_in`` are the same, so
the specification itself leaves no room for flight time or for skew of
``ring_clk`` between two devices. The margins of the layout do. The playout
clocks and ``irq`` are timed from the ``core_clk`` pad, which is the
westmost signal pad of the south side.

Sign-off's timing gives the margin at each group of pads in the functional
mode (worst slack in ns, setup / hold, release 1.5's release run, run record
"Release 1.5"). Sign-off met every port budget at every corner and mode. The
``play_clk`` setup margin is that of the latest stagger group.

.. list-table::
   :header-rows: 1

   * - Pads
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``arr_data``, ``arr_valid``
     - +1.245 / +2.336
     - +2.313 / +1.793
     - +2.876 / +1.510
   * - ``ring_in``
     - +23.434 / +4.678
     - +24.983 / +3.628
     - +25.829 / +3.079
   * - ``ring_out``
     - +2.677 / +5.914
     - +6.188 / +2.647
     - +7.986 / +1.053
   * - ``play_clk``
     - +2.022 / +6.496
     - +5.717 / +3.854
     - +7.609 / +2.586
   * - ``irq``
     - +2.987 / +7.560
     - +6.352 / +4.468
     - +8.056 / +2.976

In release 1.2's run, whose margins differ from these by up to 0.3 ns, ``ring_out`` changed between 3.4 ns (fast) and
10.4 ns (slow) after the
``ring_clk`` edge at the pad, and ``ring_in`` may change as early as 1.0 ns
before its edge (fast) and as late as 35.3 ns after it (slow). Between two of
these devices, the receiver's ``ring_clk`` may therefore lag the sender's by
up to 4.3 ns more than the flight time of ``ring_out``. ``play_clk`` and
``irq`` change between 2.6 ns (fast) and 9.8 ns (slow) after the ``core_clk``
edge at the pad, in four groups (interface specification, section Pad timing),
and the switching analysis adds up to 0.23 ns of push-out at the slow corner.
The arrival bus has the least margin, 1.245 ns of setup at the slow corner in
release 1.5, so keep the skew between ``arr_clk`` and its data lines well
below that.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Insertion from the clock pad, slow / typ / fast (ns)
   * - ``core_clk``
     - 133.33 MHz (7.5 ns)
     - reference for ``play_clk`` and ``irq``
     - 2.075 to 2.638 / 1.328 to 1.705 / 0.915 to 1.201
   * - ``arr_clk``
     - 100 MHz (10 ns)
     - asynchronous to ``core_clk`` and ``ring_clk``
     - 1.275 to 1.314 / 0.828 to 0.854 / 0.563 to 0.584
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - asynchronous to ``core_clk`` and ``arr_clk``
     - 1.502 to 1.526 / 0.970 to 0.991 / 0.657 to 0.686

The insertion delays run from the clock pad to the register and SRAM clock
pins, with the pad included (run record "Release 1.5"). The core skew is
0.563 ns by pin arrival and 0.492 ns with the SRAMs' internal latency at the
slow corner, against a limit of 0.6 ns, and the flops' arrivals spread over
0.146 ns at the slow corner and 0.092 ns at the fast one. The trees hold clock buffers,
inverters, clock gates and muxes only.

There is one reset pad, ``core_rst_n``, active low and asynchronous, and two
soft reset bits in ``CONTROL``. The pad reset asserts at once; a soft reset
asserts in step with each domain's clock within a few cycles of the frame that
sets it. Each reset is released on the second edge of each domain's own clock
after it ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n`` low
     - 400 ns (10 ``ring_clk`` cycles), with all three clocks running
     - everything, including the ring port and ``CONTROL``, but not the SRAM contents
   * - ``CONTROL.arr_soft_reset``
     - one ring frame (1.96 us)
     - arrival framing, the FIFO and the three arrival-domain drop counters
   * - ``CONTROL.core_soft_reset``
     - one ring frame (1.96 us)
     - every core-space register and counter, flow state and oscillators, and the FIFO

The interface specification, section Resets, gives what each reset blocks and
what the ports do meanwhile.

At power-up, hold ``core_rst_n`` low while you bring up VDD and IOVDD and start
``core_clk``, ``arr_clk`` and ``ring_clk``. No order between the two supplies
has been analysed. Release ``core_rst_n`` at least 400 ns after all three
clocks run, and release every device of the ring together. Send no ring frame
until 8 ``ring_clk`` cycles after ``core_rst_n`` rises, and no arrival beat
until 2 us after it. ``play_clk`` and ``irq`` are held low in reset, and each
``play_clk`` stays low until its flow is enabled.

Host programming
----------------

You program each device over the register ring, one 49-bit frame at a time
(1.96 us at 25 MHz). A read returns its data in the next frame that the same
device executes, so follow every read with another frame to that device. The
registers are listed in the interface specification, section Registers.

To start a flow f, in this order:

#. Set the class registers of its class c: ``CLASS_M[c]``, ``CLASS_NOM[c]``
   and the class's field of ``CLASS_SHIFT``, then the flow's class in
   ``FLOW_CLASS_LO`` or ``FLOW_CLASS_HI``.
#. Set the loop gains: ``GAIN_ACQ`` for acquisition and for the update that
   takes a flow out of holdover, and ``GAIN_TRACK`` for tracking. Set
   ``LOCK_CFG`` and ``UNLOCK_CFG``.
#. Set holdover in ``HOLD_CFG`` (``TICK_DIV`` and ``HOLD_AGE``), or leave either
   at 0 to disable it.
#. Write the setpoint into loop SRAM word 32 + f (``MEM_ADDR`` memory 8,
   setpoint in bits 31:16 of ``MEM_WDATA_LO``, ``MEM_CMD`` = 2). Read
   ``MEM_CMD`` in the next frame and check that ``MEM_CMD[1]`` is 0.
#. Set ``IRQ_ENABLE`` for the events you want on ``irq``.
#. Set bit f of ``FLOW_EN``, then allow 1 us after s(48) + 2 of the
   ``FLOW_EN`` write, which has passed once its frame has come back to you,
   before you send the flow's traffic. Arrivals before its initialisation has run are dropped and
   counted in ``CNT_DROP_DISABLED``.

Watch ``FLOW_MODE_LO`` and ``FLOW_MODE_HI`` for acquisition, tracking and
holdover, and clear ``IRQ_STATUS`` bits by writing 1.

These limits apply:

- A memory access ends within 146 core cycles of its ``MEM_CMD`` write,
  well inside a frame, so you need not poll ``MEM_CMD[0]``. Read
  ``MEM_RDATA`` in the frame after the ``MEM_CMD`` write, and start the next
  access in any later frame. A release 1.0 die can take longer than a frame
  when many flows enter holdover at once, so poll ``MEM_CMD[0]`` there.
- A read of a flow's loop word while its holdover job or initialisation is
  pending returns the word before or after the job, in an order that is free.
- A write to loop SRAM word f or 32 + f while flow f is enabled is refused and
  flagged in ``MEM_CMD[1]`` and ``IRQ_STATUS[1]``. Disable the flow first.
- Core-space commands are not executed while the core is in reset, and come
  back with exec = 0. Ring-space registers, including ``CONTROL``, always
  execute.

Test
----

``test_mode`` = 1 selects ``core_clk`` for every domain, passes
``core_rst_n`` straight to every domain's reset and switches ``play_clk[16:0]``
to the scan outputs. ``scan_en`` = 1 shifts and ``scan_en`` = 0 captures. Both
must be 0 in operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Flops per chain
   * - 0 to 15 (chain i)
     - ``arr_data[i]``
     - ``play_clk[i]``
     - 568 (569 in chain 6), 382 in chain 8 and 381 in chain 9
   * - 16
     - ``arr_valid``
     - ``play_clk[16]``
     - 239

The chain lengths are those that the scan shift check of the sign-off run
counted in the final netlist. Shift and capture both run ``core_clk`` at 40 ns
(25 MHz), so loading the longest chain takes 569 cycles (22.8 us). Drive the
scan inputs, and ``ring_in`` in capture, between 0 ns and 10 ns after the rising
edge, and sample the scan outputs in the last 10 ns before the next edge.

Hold these steady through shift and capture: ``test_mode`` at 1,
``core_rst_n`` high (it reaches every reset pin directly in test mode), and
``scan_en`` for the whole of each phase. ``arr_clk`` and ``ring_clk`` are
unused in test mode. In capture every domain runs from ``core_clk`` through
its own tree, and the synchronizers are ordinary paths, timed without
exceptions. ``scan_en`` holds every SRAM enable off during shift.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Core power on the workload (typical corner)
     - 74.98 mW, of which clock trees 17.47 mW and SRAMs 7.78 mW
     - release run of release 1.5
   * - Static IR drop, fed at the supply pads, limit 3%
     - 0.590% (7.07 mV) on the worse rail, from the west and south core pads
     - release run of release 1.5
   * - Pad supply current in operation (typical corner)
     - 2.92 mA at 3.3 V
     - ``scripts/io_supply.py`` on the pad plan, release 1.4's and unchanged
   * - Pad supply current in scan shift (typical corner)
     - 15.92 mA at 3.3 V
     - ``scripts/io_supply.py``

IOVDD and IOVSS feed only the pad ring, and sign-off does not analyse them. Their average current is
small, but their peak sets what the board sees: every ``play_clk`` edge falls on a ``core_clk``
edge, so the 16 playout clocks of the north or east side can switch in one cycle, and in scan shift
all 34 outputs can switch on one edge. The switching analysis (``make pad-switching``, the plan's
section "Simultaneous switching of the output pads") simulates the whole pad ring for this, with the
kit's netlists of every pad, the ring's four rails between the pad sites, a package lead and bond
wire on every pad, board decoupling at each supply lead, 10 pF on every output and a 50 ohm source
on every input. It takes 5.0 nH and 0.13 ohm for each lead with its bond wire, an assumption for an
80-pin LQFP of 12 mm body that the plan derives, and 100 nF with 1 nH at each supply lead.

The pad plan (release 1.4's, unchanged), run at the three corners and 5.0 nH in
release 1.5 (run record "Release 1.5"), gives these worst figures, the same as
in release 1.4's run. A quiet output held low may rise
0.40 V above board ground, one held high may droop by half of its margin above
the receiver's 2.0 V input high level (0.50, 0.65 and 0.80 V at the slow,
typical and fast corners), and no input's ``p2c`` may cross half the core
supply.

.. list-table:: Switching of the pad ring at 5.0 nH a lead
   :header-rows: 1

   * - Case
     - Slow
     - Typical
     - Fast
     - Largest passing lead
   * - 15 outputs of a side fall, a quiet output held low
     - 0.085 V
     - 0.221 V
     - 0.425 V
     - 4 nH (east), 5 nH or more (north)
   * - 15 outputs of a side rise, a quiet output held high (droop)
     - 0.072 V
     - 0.176 V
     - 0.336 V
     - 5 nH or more
   * - All 32 playout clocks fall, quiet outputs held low
     - 0.141 V
     - 0.350 V
     - 0.689 V
     - 2 nH
   * - All 32 playout clocks rise, quiet outputs held high (droop)
     - 0.121 V
     - 0.281 V
     - 0.530 V
     - 5 nH or more
   * - Scan shift, all 34 outputs on one edge
     - no quiet output
     - no quiet output
     - no quiet output
     - 5 nH or more
   * - Any input's ``p2c`` in any case
     - 0.006 V
     - 0.005 V
     - 0.011 V
     - 5 nH or more
   * - Push-out of a switching edge, worst
     - 0.230 ns
     - 0.316 ns
     - 0.377 ns
     - within 0.90 ns at 5 nH

Two limits follow for the board. A quiet output held low can rise above the 0.40 V that the
analysis allows (half the margin an LVCMOS receiver leaves below 0.8 V) when many outputs fall
together, so keep the lead and bond wire of every IOVSS pad short, give each supply lead its own
decoupling capacitor next to the package, and prefer a package whose leads stay at or below the
inductance that the table gives for the falling cases. The inputs hold their level in every case,
with at most a few millivolts at ``p2c``, and the push-out of a switching edge stays far inside the
room that the clock-to-out budget leaves for it.

Cross-check: the analytic estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are the project's older analytic estimate from
``scripts/io_supply.py`` (``make io-supply``), kept as a cross-check of the
switching analysis and not sign-off figures. It takes the 10 pF load of each
output from the functional constraints, the output pad's switching energy and
edges at that load from the kit's pad Liberty at each corner, and the rails of
the pad ring from the pad LEF (IOVDD 2 x 25.5 um on Metal3 to TopMetal1 and
2 x 22.5 um on TopMetal2, IOVSS 59 um and 50 um) with the sheet resistance of
the technology LEF. With all five layers in parallel the ring has 0.143 ohm/mm
on IOVDD and 0.125 ohm/mm on IOVSS.

The specification leaves the line rate to the class registers. The estimate
takes 2.048 MHz (E1) for every playout clock. ``ring_out`` is taken at its
worst case, a change on every 25 MHz ``ring_clk`` edge, which is a 12.5 MHz
square wave, and ``irq`` as still. In scan shift every output may change on
every 25 MHz edge. The kit's Liberty gives the input pads no energy on IOVDD.
Each 16 mA output draws 0.0375 mA per MHz at the typical corner (0.0339 slow,
0.0412 fast), so you can scale the playout share to another line rate.

.. list-table:: Average pad supply current and static drop in the pad ring
   :header-rows: 1

   * - Corner
     - Case
     - Current (mA)
     - IOVDD drop (mV)
     - IOVSS drop (mV)
   * - slow (3.0 V)
     - operation
     - 2.64
     - 0.088
     - 0.094
   * - slow
     - scan shift
     - 14.40
     - 0.239
     - 0.275
   * - typ (3.3 V)
     - operation
     - 2.92
     - 0.097
     - 0.104
   * - typ
     - scan shift
     - 15.92
     - 0.264
     - 0.304
   * - fast (3.6 V)
     - operation
     - 3.22
     - 0.107
     - 0.114
   * - fast
     - scan shift
     - 17.51
     - 0.291
     - 0.334

With TopMetal1 and TopMetal2 alone the worst drop rises to 0.426 mV. The
average drop is therefore negligible, even though the west and south sides
have no pad supply pad.

The peak is another matter. Every ``play_clk`` edge falls on a ``core_clk``
edge, so the 16 playout clocks of the north or east side can all switch in the
same cycle, and they share two IOVDD and two IOVSS pads. The estimate takes
each edge's peak current as C x 0.8 x IOVDD / t, with t the 10 to 90% edge
time of the pad at 10 pF from the Liberty, and lets the current of the 16
edges rise over half an edge time for the inductive term.

.. list-table:: Sixteen playout clocks of one side switching together
   :header-rows: 1

   * - Corner
     - Charge (nC)
     - Peak current (mA)
     - Drop in the ring (mV)
     - Per nH of shared supply lead (mV)
   * - slow
     - 0.48
     - 108
     - 3.0
     - 61
   * - typ
     - 0.53
     - 186
     - 5.1
     - 165
   * - fast
     - 0.58
     - 286
     - 7.8
     - 354

The estimate takes no account of the stagger, and scales the bounce with the
lead inductance, which the switching analysis shows it does not do: at high
bounce the drivers lose gate drive and the leads ring. Read it as an upper
bound of the order of magnitude, and the switching analysis above as the
figures.

Hand-off views
--------------

``make handoff`` writes the views into ``build/acr_chip/handoff``. It starts
``scripts/write_views.tcl`` once for each corner in the functional mode, which
extracts the wires and writes that corner's SPEF and timing model, and once
for each test mode at the slow corner, which writes that mode's SDC. The slow
functional session also writes the abstract, the netlist and the functional
SDC. The target then copies the GDS and writes the pad list and the clock
report. ``make readback`` reads every view back in a fresh session, as you
would, and fails on any error or unexplained warning (run record "Hand-off
views read back").

.. list-table::
   :header-rows: 1

   * - File
     - Corner and mode
     - How it was read back
   * - ``acr_chip.gds``
     - all
     - in KLayout: one top cell, 57 layers of the kit, the seal ring, fill on nine layers
   * - ``acr_chip.lef``
     - all
     - over the technology LEF: class BLOCK, 2,440 x 2,440 um, 58 signal pins and four supply pins, each supply pin on exactly the bond pads of its supply pads in the final layout
   * - ``acr_chip.v``
     - all
     - linked over the kit's Liberty and LEF at each corner, 183,776 instances, none unlinked
   * - ``acr_chip_slow_1p08V_125C.lib``, ``acr_chip_typ_1p20V_25C.lib``, ``acr_chip_fast_1p32V_m40C.lib``
     - one corner each, func
     - alone: one cell, 24 inputs, 34 outputs, 235 arcs
   * - ``acr_chip_slow_1p08V_125C.spef``, ``acr_chip_typ_1p20V_25C.spef``, ``acr_chip_fast_1p32V_m40C.spef``
     - one corner each
     - with the netlist: every net with loads annotated
   * - ``acr_chip_func.sdc``, ``acr_chip_shift.sdc``, ``acr_chip_capture.sdc``
     - one mode each, every corner
     - with the netlist and each corner's SPEF
   * - ``acr_chip.pads.rst``, ``acr_chip.clocks.rst``
     - all corners, the clock report giving each
     - not read back (reports)

What the views do not hold:

- The abstract blocks Metal1 to TopMetal2 over the whole die. Its VDD, VSS,
  IOVDD and IOVSS pins lie on the TopMetal2 of their supply pads' bond pads,
  four pads each, where the board bonds them. The layout itself keeps VDD and
  VSS at the feeds into the core ring, so the DEF's pins differ from the
  abstract's.
- The netlist leaves out the bond pads, the pad ring's corner and filler
  cells, and keeps the core's fill and decap cells, which have Liberty views.
- The timing models hold the functional mode only, with ``test_mode`` and
  ``scan_en`` at 0, carry no clock source latency and no power, and leave out
  the path exceptions that name ``-through`` or ``-to``. Their outputs keep the
  16 mA pad's own capacitance limit (2.095 pF at the slow corner, 4.21 pF
  typical, 6.50 pF fast), below the 10 pF board load, which sign-off exempts
  because the pad's delay tables reach 15 pF; they give 4.27 ns rising and
  4.05 ns falling into 10 pF at the slow corner.
- The three SPEFs carry the same parasitics, because the kit has one set of
  extraction rules. The bond pads' pins are inner nodes of their nets.

Open items
----------

These stand open at release 1.5 (commit dae4f11), in the same words as the README:

- The switching analysis misses its budget at the stated lead inductance of
  5.0 nH in three of 26 cases, all at the fast corner with a quiet output
  held low: 15 east outputs falling (0.415 and 0.425 V against 0.40 V, met up
  to 4 nH) and all 32 playout clocks falling (0.689 V, met up to 2 nH). The
  four IOVSS leads carry the return of every falling edge, and the four
  groups use up the stagger's room at the slow corner. The analysis's
  offsets are about 30% larger than sign-off measures on the chip, so these
  figures lean to the optimistic side. The row is in ``signoff/pending``.
- The analysis gives each attempt 400 s of wall time, so a heavily loaded
  machine turns slow-corner decks into failures: three did so in release
  1.4's run, and release 1.5's run, at 6 threads beside the strict antenna
  deck, converged them. The sweep above 5.0 nH was not
  run, so the cases that pass there are known to pass up to 5.0 nH only.
- Workload power is 74.98 mW against the goal of 67.5 mW, a row of
  ``signoff/pending``. Release 1.3's seven gated layouts and release 1.2's
  five did not meet every clock target at once (``runs/release13.rst``), and
  release 1.5 is built without gating.
- Sign-off's mutants check catches 25 of 30 mutants of its main draw,
  83.3% against 85%, a row of ``signoff/pending``. Mutant 1, the guard of a
  flow under initialization in the holdover entry of ``loop_engine``, was
  proved equivalent in release 1.3's run, and its proof now ends at the
  check's time limit. It is equivalent by the reasoning in the row: a flow
  waiting for its initialization is always in ``MODE_OFF``.
- The worse core skew, 0.563 ns by pin at the slow corner, lies 0.037 ns
  over the clock report's bound of 0.526 ns, 7 ps beyond the 0.03 ns allowed.
  The flow centres the nine SRAM clock pins 0.46 ns ahead of the mean flop on
  its copy of the slow Liberty, which reads the flops 0.03 to 0.04 ns earlier
  than the kit's copy that the clock report reads, and this layout's flop
  spread is 0.022 ns wider than release 1.4's. Both skews stay under 0.6 ns.
  The lead was not retuned, since release 1.5 mends faults only. The row
  ``clock_skew_bound`` of ``signoff/pending`` holds it.
- The routing check cannot serve a padded chip, because it counts the bond
  pads' TopMetal2 port pins against the Metal5 limit. Its top-layer item stays
  open as a ``tool:`` row, and the floorplan check of the final layout holds
  the specification's layers.
- The flow's wire factors were fitted on release 1.0's layout and checked on
  release 1.5's (``make correlation``); the typical corner is not correlated,
  since the flow has no typical corner.
- With clock gating on, synthesis reads a copy of the reset block without its
  soft-reset terms, and a netlist edit puts them back and opens every gate in
  reset. Both hold release 1.4's reset requests, so a gated build of release
  1.5 stops at the copy with a message; they have not been brought up to date.
  The equivalence proof of a gated netlist with the RTL needs the checker's
  keys for clock gates as enables and for a settled clear edge.
- ``make reset-skew`` stands in for the skew of the reset trees with fixed
  delays on one FIFO reset net at a time (6 ns on the read side, 3 ns on the
  write side) and three seeds. On release 1.4's block the all-zero descriptor
  is popped at seeds 5, 6 and 8 of nine, where a p3 edge falls inside the
  window; the other failures show at every seed. A counter bit that takes a
  step while its neighbour does not is not modelled, so the check fails on the
  cause, ``arr_accept`` changing off an ``arr_clk`` edge. Sign-off's crossings
  check does not judge reset-domain crossings inside one clock.
- At a core soft reset the time stamp's Gray value, and at an arrival soft
  reset the drop counters', return to 0 in one step, several bits at once,
  into synchronizers of a running domain. By reasoning (the synchroniser
  entry's reason) the descriptors so stamped are emptied with the FIFO and no
  register read falls in the cycles that the counters take to settle, and
  ``IRQ_STATUS[0]`` can be set by it, as the specification says; no run
  checks it.
- Sign-off's rtl check leaves 66 of 29,398 compare points to 64 random runs
  of 20,000 cycles. They are bits of ``pacc`` and ``s_acc`` in ``delay_calc``,
  the cones of its two 32 by 8 products, on which the prover stops at its
  limit of 3,000 conflicts, because the check's own reference multiplier and
  the synthesized one share few inner points; a limit of 100,000 proved only
  4 of 67 (``runs/rtl_check_points.rst``). The points are closed another way:
  the equiv check proves the final netlist equal to the synthesized one at
  every register, and the project's own equivalence check proves the placed
  netlist equal to the RTL (``make equivalence_placed``, part of ``make
  ci``). Both proofs hold the test controls at 0.
- Sign-off's antenna check cannot see the 34 output pads' core-side pins and
  the 58 bond pads, whose LEF gives no gate area. The pad cells protect them
  inside (``runs/pad_antennas.rst``), and the kit's stricter antenna deck,
  which sees them, runs apart from sign-off; on release 1.5's GDS it found
  nothing. The diffusion that protects the output pads' inputs is not in the
  kit's netlist of the pad, so LVS would not notice its loss.
- The specified windows of ``ring_out`` and ``ring_in`` leave no budget for
  board delay or ``ring_clk`` skew; only the layout's margins do.
- The hand-off timing models cover the func mode only, carry no power, and
  give the output pads a capacitance limit below the 10 pF board load.
- ECO 1's bound of 146 core cycles on a loop SRAM access is asserted in the
  RTL runs of the bench (``access_bound`` in ``reg_file``), not proved, and
  its bench case reaches it only with the clock phases of one seed.
- Release 1.0 dies keep the old rule: a ring access to the loop SRAM can wait
  longer than a frame there, and the host must poll ``MEM_CMD[0]``.
- Mutant survivors 3, 20, 29 and 31 (and 91 and 93 of the control draw) are
  judged unreachable from the RTL, not by proof.
- The bench holds 12 runs, sign-off's maximum, so a new check must join an
  existing run.
- The design is 48% above the estimate of about 30,000 cells at K = 2.
