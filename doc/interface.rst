Rovereto-ACR interface
======================

Rovereto-ACR recovers 32 TDM line clocks from packet arrivals. You send it one descriptor for every packet that the gateway receives, and it drives one playout clock for each of 32 flows. The phase of each playout clock follows the sender's timestamps, filtered through the lowest delays of the last 64 packets of the flow. You configure the chip and read its status over a daisy-chained register ring. This document gives everything that can be seen at the pads and registers. The internal design is described in the Rovereto-ACR plan.

Pads
----

The chip has 74 pads on an 80-site ring (20 sites a side). Every signal pad uses the SG13G2 IO cells named below.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 18 32 22

   * - Port
     - Dir
     - Side
     - Pad cell
     - Function
     - Scan role (``test_mode`` = 1)
   * - ``arr_clk``
     - in
     - W
     - ``sg13g2_IOPadIn``
     - arrival clock, 100 MHz, forwarded with the data
     - unused
   * - ``arr_valid``
     - in
     - W
     - ``sg13g2_IOPadIn``
     - beat valid
     - scan in, chain 16
   * - ``arr_data[15:0]``
     - in
     - W
     - ``sg13g2_IOPadIn``
     - descriptor beat
     - scan in, chains 0 to 15 (bit i feeds chain i)
   * - ``play_clk[15:0]``
     - out
     - E
     - ``sg13g2_IOPadOut16mA``
     - playout clocks of flows 0 to 15
     - scan out, chains 0 to 15
   * - ``play_clk[31:16]``
     - out
     - N
     - ``sg13g2_IOPadOut16mA``
     - playout clocks of flows 16 to 31
     - ``play_clk[16]`` is scan out of chain 16, the rest keep their function
   * - ``core_clk``
     - in
     - S (westmost signal pad)
     - ``sg13g2_IOPadIn``
     - core clock, 133.33 MHz (7.5 ns)
     - scan clock for every chain
   * - ``core_rst_n``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - reset, asynchronous, active low
     - drives every domain's reset directly
   * - ``ring_clk``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - register ring clock, 25 MHz
     - unused
   * - ``ring_in``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - register ring data in
     - none
   * - ``ring_out``
     - out
     - S
     - ``sg13g2_IOPadOut16mA``
     - register ring data out
     - none
   * - ``test_mode``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - test mode, 0 in operation
     - selects ``core_clk`` for every domain, bypasses the reset synchronizers and selects the scan outputs
   * - ``scan_en``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - scan shift enable, 0 in operation
     - shift when 1, capture when 0
   * - ``irq``
     - out
     - S
     - ``sg13g2_IOPadOut16mA``
     - interrupt, active high level
     - none

The 16 supply pads are placed as follows. The north and east sides, which hold the 32 playout
clocks, each have two IO supply pairs, and the core supply pads stand on the west and south sides.
The sites of every pad are in the pad list (``runs/pad_list.rst``).

.. list-table::
   :header-rows: 1

   * - Side
     - ``sg13g2_IOPadVdd``
     - ``sg13g2_IOPadVss``
     - ``sg13g2_IOPadIOVdd``
     - ``sg13g2_IOPadIOVss``
     - Sites used
   * - W
     - 1
     - 1
     - 0
     - 0
     - 20
   * - N
     - 0
     - 0
     - 2
     - 2
     - 20
   * - E
     - 0
     - 0
     - 2
     - 2
     - 20
   * - S
     - 3
     - 3
     - 0
     - 0
     - 14

Release 1.4 moved eight supply pads against release 1.3. The signal pads kept their sites.

.. list-table::
   :header-rows: 1

   * - Side and site
     - Release 1.3
     - Release 1.4
   * - N 9
     - VSS
     - IOVDD
   * - N 10
     - VDD
     - IOVSS
   * - E 9
     - VDD
     - IOVSS
   * - E 10
     - VSS
     - IOVDD
   * - S 6
     - IOVDD
     - VDD
   * - S 8
     - IOVSS
     - VSS
   * - S 10
     - IOVDD
     - VDD
   * - S 12
     - IOVSS
     - VSS

Sites count from west to east on the north and south sides and from south to north on the west and
east sides, from 0.

Pad timing
~~~~~~~~~~

All figures are at the pads and refer to the rising edge of the named clock. Every output is rated for a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Requirement
   * - ``arr_data``, ``arr_valid``
     - ``arr_clk``
     - valid from 4.5 ns before to 1.0 ns after the edge
   * - ``ring_in``
     - ``ring_clk``
     - changes between 2 ns and 12 ns after an edge
   * - ``ring_out``
     - ``ring_clk``
     - changes between 2 ns and 12 ns after an edge
   * - ``play_clk``, ``irq``
     - ``core_clk``
     - changes no later than 12 ns after an edge
   * - scan inputs (shift)
     - ``core_clk`` at 40 ns
     - change between 0 ns and 10 ns after an edge
   * - scan outputs (shift)
     - ``core_clk`` at 40 ns
     - valid 10 ns before the next edge

``arr_clk`` and ``ring_clk`` are asynchronous to ``core_clk`` and to each other.

The outputs driven from ``core_clk`` leave the chip in four groups, so that the edges of one side do
not all draw on its IO supply at once. Each group has the same number of playout clocks on the north
and on the east side, interleaved along the side, and follows the one before by one delay cell
(``sg13g2_dlygate4sd3_1``) between the output register and the pad. The offsets below are the
delays of those cells into the pad at each corner, as the switching analysis takes them. Sign-off's
timing of the port paths measures them again on the final layout, and the run record of release 1.4
sets the two side by side. The 12 ns limit above holds for the latest group, offset and the
switching push-out included. Scan outputs in shift keep their group.

.. list-table::
   :header-rows: 1

   * - Group
     - Outputs
     - Offset, fast (ns)
     - Offset, typical (ns)
     - Offset, slow (ns)
   * - 0
     - ``play_clk`` 0, 7, 9, 12, 19, 22, 24, 31, and ``ring_out``
     - 0
     - 0
     - 0
   * - 1
     - ``play_clk`` 1, 4, 10, 13, 18, 21, 27, 30, and ``irq``
     - 0.387
     - 0.546
     - 0.822
   * - 2
     - ``play_clk`` 2, 5, 11, 14, 17, 20, 26, 29
     - 0.632
     - 0.906
     - 1.396
   * - 3
     - ``play_clk`` 3, 6, 8, 15, 16, 23, 25, 28
     - 0.877
     - 1.267
     - 1.970

``ring_out`` is timed from ``ring_clk`` and changes only in the register ring's frames, so it stays in
group 0, where its 12 ns clock-to-out keeps its setup margin. In shift it switches with group 0.

Arrival port
------------

A descriptor is three beats on consecutive rising edges of ``arr_clk`` with ``arr_valid`` high.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``arr_data[15:8]``
     - ``arr_data[7:0]``
   * - 0
     - flow number
     - flags (reserved, ignored)
   * - 1
     - ``ts[31:24]``
     - ``ts[23:16]``
   * - 2
     - ``ts[15:8]``
     - ``ts[7:0]``

``ts`` is the sender's RTP timestamp. Descriptors may follow each other with ``arr_valid`` held high, in which case beat 0 of the next descriptor comes on the cycle after beat 2. The core takes one descriptor every 4 core cycles (30 ns), which matches the port's full rate.

Each descriptor is stamped with the low 24 bits of core time, read through a synchronizer at the ``arr_clk`` edge after the one that samples beat 2. At the specified clocks the stamp is 2 to 3 core cycles behind core time at that edge, constant to within one synchronizer step. The flow's base absorbs the constant part.

Framing
~~~~~~~

The chip counts beats while ``arr_valid`` is high and restarts the count whenever ``arr_valid`` is low. After any reset, and while the port is not ready to accept, it ignores the bus. Once ready, it starts framing only after it has sampled ``arr_valid`` low, so a burst that was running when the reset ended is skipped as a whole and the next descriptor starts cleanly. A descriptor whose beat 0 comes on the first edge after the port is ready is taken if ``arr_valid`` was low on the edge before.

Drops
~~~~~

A descriptor that the chip does not process is dropped for one of the reasons below. A drop never disturbs framing or any other flow.

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - ``arr_valid`` falls after one or two beats (partial descriptor)
     - ``CNT_DROP_PARTIAL``
   * - flow number 32 or above
     - ``CNT_DROP_FLOWID``
   * - arrival FIFO full (8 descriptors waiting)
     - ``CNT_DROP_FULL``
   * - flow disabled, or enabled and its initialisation still pending
     - ``CNT_DROP_DISABLED``
   * - beat during any reset that blocks the port (see `Resets`_), or before ``arr_valid`` was seen low after it
     - not counted

A flow number of 32 or above is counted in ``CNT_DROP_FLOWID``, also while the FIFO is full. The FIFO fills only if descriptors arrive faster than one every 4 core cycles for long enough, which the port at its specified clock cannot do, so ``CNT_DROP_FULL`` stays at 0 in normal operation.

Register ring
-------------

The register ring links a host and up to 16 devices. ``ring_clk`` goes to every device and the host. Each device samples ``ring_in`` on the rising edge and drives ``ring_out`` from a flop on the rising edge. The line idles at 0, and ``ring_out`` repeats the idle 0s that it receives.

Frame format
~~~~~~~~~~~~

A frame is 49 bits, sent first bit first. It takes 1.96 us at 25 MHz. A 1 seen while no frame is in progress is a start bit. A frame may follow the previous one at once (its start bit right after the last data bit) or after any number of idle 0s.

.. list-table::
   :header-rows: 1

   * - Bit index
     - Field
     - Host sends
     - Meaning
   * - 0
     - start
     - 1
     - start of frame
   * - 1
     - ack
     - 0
     - set by the device that the frame was addressed to
   * - 2
     - exec
     - 0
     - set by that device when it executed the command
   * - 3 to 6
     - hop[3:0], MSB first
     - position of the target
     - 0 addresses the first device after the host
   * - 7 to 8
     - cmd[1:0], MSB first
     - 00, 01 or 10
     - 00 none, 01 read, 10 write, 11 none
   * - 9 to 16
     - addr[7:0], MSB first
     - register address
     -
   * - 17 to 48
     - data[31:0], MSB first
     - write data, or any value
     - read data on return

Passing and addressing
~~~~~~~~~~~~~~~~~~~~~~

Every device delays every bit by exactly 16 ``ring_clk`` cycles. A bit sampled on ``ring_in`` at edge n is driven on ``ring_out`` by the flop that switches at edge n + 16, and the next device samples it at edge n + 17. A bit that the host drives for edge n is therefore sampled back by the host at edge n + 17 N through a chain of N devices. What a device does with a frame is decided by its ack and hop fields.

.. list-table::
   :header-rows: 1

   * - Frame arrives with
     - Frame leaves with
   * - ack = 1
     - no change
   * - ack = 0, hop not 0
     - hop - 1, the rest unchanged
   * - ack = 0, hop = 0, executed
     - ack = 1, exec = 1, data replaced by the device's read-data register
   * - ack = 0, hop = 0, not executed
     - ack = 1, exec unchanged, data unchanged

A frame that comes back with ack = 0 found no device at its hop count. A frame that comes back with ack = 1 and exec = 0 was not executed and can be sent again.

Every addressed frame is judged, whatever its cmd. Frames with cmd 00 or 11 do nothing else, but when executed they return the read-data register like any other.

Execution
~~~~~~~~~

In the timing below, s(i) is the ``ring_clk`` edge at which a device samples bit i of an addressed frame. Output bit i leaves at s(i) + 16.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - s(16)
     - The device decides whether the frame executes, from ack, hop and ``addr[7:4]``, and launches the ack bit.
   * - s(32)
     - The read-data register is copied for the outgoing data field.
   * - s(48) + 2
     - A ring-space write takes effect, and a ring-space read loads the read-data register. A core-space command is handed to the core clock domain.
   * - about s(48) + 4 to s(48) + 5
     - A core-space command has completed, and a core-space read has loaded the read-data register.

A command addressed to a device is executed unless its address is in the core space (0x10 to 0xFF) and at s(16) one of the following holds:

* the device's core datapath is in reset, by the pad reset or by ``CONTROL.core_soft_reset``
* the device's previous core-space command has not completed

Ring-space addresses (0x00 to 0x0F) always execute. At the specified clocks a core-space command completes long before s(16) of a frame that follows it back to back (s(48) + 17), so the second case occurs only with a core clock far slower than specified. With a core clock far slower than specified, what a frame returns before a core-space read has completed is free.

Read data
~~~~~~~~~

Each device has one 32-bit read-data register, cleared by the pad reset only. Only a read executed at the device loads it. The next frame that the device executes carries that value back in its data field, whatever its own command is and whatever frames for other devices came between. To read a register, you send the read and then any frame to the same device (another read, a write or cmd 00). The data field of that second frame returns the result of the first. A frame with cmd 00 to address 0x00 always executes, so it can fetch a result while the core is in reset.

A write never echoes its own data, because the data field of an executed write also carries the read-data register back.

Addresses that no register uses read as 0. Writes to them or to read-only registers are executed and change nothing.

Registers
---------

Every register is 32 bits wide. Fields not listed read as 0. The ring-space registers are reset only by the pad reset. The core-space registers are reset by the pad reset and by ``CONTROL.core_soft_reset``, except for the three arrival-domain counters, whose resets are listed under `Resets`_.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41435201
     - device identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``arr_soft_reset``, [1] ``core_soft_reset``
   * - 0x10
     - ``GAIN_ACQ``
     - RW
     - 0
     - [4:0] kp, [12:8] ki, acquisition gains
   * - 0x11
     - ``GAIN_TRACK``
     - RW
     - 0
     - [4:0] kp, [12:8] ki, tracking gains
   * - 0x12
     - ``LOCK_CFG``
     - RW
     - 0
     - [15:0] ``LOCK_THR``, [23:16] ``LOCK_N``
   * - 0x13
     - ``UNLOCK_CFG``
     - RW
     - 0
     - [15:0] ``UNLOCK_THR``
   * - 0x14
     - ``HOLD_CFG``
     - RW
     - 0
     - [23:0] ``TICK_DIV``, [27:24] ``HOLD_AGE``
   * - 0x18 + c
     - ``CLASS_M[c]``
     - RW
     - 0
     - M of class c (0 to 3), line cycles per RTP tick, unsigned 16.16
   * - 0x1C + c
     - ``CLASS_NOM[c]``
     - RW
     - 0
     - nominal frequency word of class c
   * - 0x20
     - ``CLASS_SHIFT``
     - RW
     - 0
     - sample shift, [4:0] class 0, [12:8] class 1, [20:16] class 2, [28:24] class 3
   * - 0x30
     - ``FLOW_EN``
     - RW
     - 0
     - bit f enables flow f
   * - 0x31
     - ``FLOW_CLASS_LO``
     - RW
     - 0
     - class of flow f (0 to 15) at [2f+1:2f]
   * - 0x32
     - ``FLOW_CLASS_HI``
     - RW
     - 0
     - class of flow f (16 to 31) at [2f-31:2f-32]
   * - 0x33
     - ``FLOW_MODE_LO``
     - RO
     - 0xFFFFFFFF
     - mode of flow f (0 to 15) at [2f+1:2f]
   * - 0x34
     - ``FLOW_MODE_HI``
     - RO
     - 0xFFFFFFFF
     - mode of flow f (16 to 31) at [2f-31:2f-32]
   * - 0x38
     - ``MEM_ADDR``
     - RW
     - 0
     - [5:0] word, [11:8] memory (0 to 7 window SRAM k, 8 loop SRAM)
   * - 0x39
     - ``MEM_WDATA_LO``
     - RW
     - 0
     - write data bits 31:0
   * - 0x3A
     - ``MEM_WDATA_HI``
     - RW
     - 0
     - write data bits 63:32
   * - 0x3B
     - ``MEM_CMD``
     - W, R
     - 0
     - write 1 to read, 2 to write. Reads [0] busy, [1] last write refused
   * - 0x3C
     - ``MEM_RDATA_LO``
     - RO
     - 0
     - read data bits 31:0
   * - 0x3D
     - ``MEM_RDATA_HI``
     - RO
     - 0
     - read data bits 63:32
   * - 0x40
     - ``CNT_PROCESSED``
     - RO
     - 0
     - descriptors whose sample entered the window, 32 bits
   * - 0x41
     - ``CNT_DROP_DISABLED``
     - RO
     - 0
     - 32 bits
   * - 0x42
     - ``CNT_DROP_PARTIAL``
     - RO
     - 0
     - [15:0]
   * - 0x43
     - ``CNT_DROP_FLOWID``
     - RO
     - 0
     - [15:0]
   * - 0x44
     - ``CNT_DROP_FULL``
     - RO
     - 0
     - [15:0]
   * - 0x48
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] a drop counter moved, [1] a memory write was refused, [2] a flow entered holdover, [3] a flow locked
   * - 0x49
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0], bit n enables ``IRQ_STATUS[n]``

Gains, thresholds and classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

kp and ki are signed 5-bit shift amounts (-16 to 15). A positive amount multiplies the error by 2 to that power, and a negative one is an arithmetic right shift. Each flow belongs to one of four classes, which give its M, its nominal frequency word and its sample shift. RW registers keep only their defined fields. The delay sample and the loop update that these registers control are defined in the Rovereto-ACR plan (sections Delay sample and Loop update).

Modes read from ``FLOW_MODE`` are 0 acquisition, 1 tracking, 2 holdover and 3 disabled. A flow reads 3 from reset until its initialisation has run.

Counters
~~~~~~~~

Every counter wraps. ``CNT_PROCESSED`` and ``CNT_DROP_DISABLED`` are 32-bit counters in the core clock domain. The three 16-bit drop counters are kept in the arrival domain as Gray code and read through synchronizers, so a read returns the value of 2 to 3 core cycles earlier. The resets that clear each counter are listed under `Resets`_.

Window and loop memories
~~~~~~~~~~~~~~~~~~~~~~~~

You reach the nine SRAMs through ``MEM_ADDR``, ``MEM_WDATA``, ``MEM_CMD`` and ``MEM_RDATA``. Set the address and write data, then write 1 (read) or 2 (write) to ``MEM_CMD``. The access starts at once and runs in the background while ``MEM_CMD[0]`` (busy) reads 1. When it ends, a read's word is in ``MEM_RDATA``. A window access takes 5 to 8 core cycles. A loop SRAM access takes as long when its edge is free. Once it has been refused an edge, it goes ahead of initialisations and holdover reads, and waits only for the base writes of first arrivals (at most 32 in a row) and one holdover job's write-back, so it is refused at most 34 times. ``MEM_CMD[0]`` is therefore low again within 146 core cycles (1.1 us) of the core cycle in which the ``MEM_CMD`` write takes effect, long before a command of the next frame reaches the core, at least 260 core cycles later. A ``MEM_RDATA`` read in the frame after the ``MEM_CMD`` write always returns the new word, and a ``MEM_CMD`` write in that frame always starts an access, so you need not poll ``MEM_CMD[0]``. In release 1.0 the ring access came after every pending job and could wait 96 slots (384 core cycles) when 32 flows entered holdover while 32 first arrivals came in, so a read in the next frame could return the previous word, and the host had to poll ``MEM_CMD[0]``. A write to ``MEM_CMD`` while it is busy, or of any value other than 1 or 2, is ignored. Memory numbers 9 to 15 complete in the next core cycle without an access: a read gives 0 and a write clears ``MEM_CMD[1]``.

The loop SRAM (memory 8) holds, for flow f:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:16
     - Bits 15:0
   * - f
     - integrator (signed, 16 fraction bits)
     - frequency word [31:16]
     - frequency word [15:0]
   * - 32 + f
     - base (16.16 line cycles)
     - setpoint
     - spare

No reset clears the SRAMs. The setpoint lives only in the loop SRAM, so you must write word 32 + f (setpoint in bits 31:16, any base) before you enable flow f. With a shift s above 16 the setpoint must lie within 0x8000 - 2^(31 - s) to 0x8000 + 2^(31 - s) - 1. Sample i of flow f is in window SRAM ``i[4:2]``, word ``2f + i[5]``, bits ``16 i[1:0] + 15`` down to ``16 i[1:0]``.

A write to loop SRAM word f or 32 + f while flow f is enabled is refused. It writes nothing, sets ``MEM_CMD[1]`` and sets ``IRQ_STATUS[1]``. Every completed write sets or clears ``MEM_CMD[1]``, which holds until the next write completes.

Interrupt
~~~~~~~~~

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is driven from a flop in the core clock domain and follows a status bit by one core cycle. You clear a status bit by writing 1 to it, and an event in the same core cycle as the clearing write leaves the bit set. ``IRQ_STATUS[0]`` is set by every drop counted in ``CNT_DROP_DISABLED`` and by every step of the three arrival-domain counters. It can also be set when a reset returns one of those three counters to 0.

Flows and playout clocks
------------------------

Each flow has a numerically controlled oscillator that adds the flow's 32-bit frequency word to a 32-bit accumulator on every core cycle. ``play_clk[f]`` is the accumulator's top bit, registered, so the output frequency is freq x 133.33 MHz / 2^32 (0.031 Hz per step). The clock is gapped: every edge falls on a core clock edge, and the period is a whole number of core cycles that averages 2^32 / freq.

Operation
~~~~~~~~~

To start a flow you set its class and the class's registers, write its setpoint into the loop SRAM and then set its ``FLOW_EN`` bit. The rising bit queues an initialisation, which writes the flow's loop word with integrator 0 and frequency ``CLASS_NOM[class]``, loads the same word into its oscillator, empties its window and sets its mode to acquisition. Initialisations run one per slot, lowest flow number first, behind any pending base write and behind a loop SRAM access of the ring that has already been refused once. ``play_clk[f]`` runs at the nominal frequency from then until the first update. Arrivals of the flow are dropped from the ``FLOW_EN`` write until the initialisation has run, and ``FLOW_MODE`` reads 3 meanwhile. When many flows are enabled at once and first arrivals of other flows are queueing base writes, the last initialisation can wait up to 32 slots, so you should allow 1 us after s(48) + 2 of the ``FLOW_EN`` write, which has passed once its frame has come back to you, before you send the flow's traffic.

The first arrival of the flow sets the base so that its own sample equals the setpoint, which it can only do for a setpoint within the range given under `Window and loop memories`_. Every arrival, the first included, adds its sample to the window and is counted in ``CNT_PROCESSED``. Once the window holds K samples, each arrival gives an average of the K lowest samples, and that average drives a loop update. An arrival without an average changes neither the loop nor the mode.

In acquisition every update with an error below ``LOCK_THR`` in magnitude advances a lock counter (saturating at 255), and any other update clears it. When an update leaves the counter at or above ``LOCK_N`` the flow enters tracking, which sets ``IRQ_STATUS[3]``. An error of ``UNLOCK_THR`` or more in tracking returns the flow to acquisition without an interrupt. ``LOCK_N`` = 0 keeps every flow in acquisition.

A slow tick every ``TICK_DIV`` + 1 core cycles ages every flow whose ``FLOW_EN`` bit is set (saturating at 15), and every arrival of the flow resets its age at its lock decision, 29 core cycles after it leaves the FIFO (33 at K = 5 to 7), so a tick in between still ages the flow. A ``HOLD_CFG`` write does not restart the tick count, and a ``TICK_DIV`` lowered below the count since the last tick gives the next tick at once. A flow in acquisition or tracking whose age reaches ``HOLD_AGE`` enters holdover, which sets ``IRQ_STATUS[2]``. Lowering ``HOLD_AGE`` below a flow's age makes it enter at once. Its oscillator is then loaded with ``CLASS_NOM[class]`` + (integrator >>> 16), saturated to 32 bits, and the same word is written to the flow's loop word. The integrator is left unchanged, so the flow keeps the last learnt frequency without the proportional term. The next arrival that gives an average returns the flow to acquisition. ``TICK_DIV`` = 0 or ``HOLD_AGE`` = 0 disables holdover.

Clearing the ``FLOW_EN`` bit sets the mode to disabled and drops the flow's pending jobs. The oscillator keeps its last word, so ``play_clk[f]`` keeps running at that frequency. After a reset every frequency word is 0 and every ``play_clk`` is held low.

Latency
~~~~~~~

The core takes a descriptor from the FIFO in the last cycle of a slot. At K = 2, 3, 4 and 8 the flow's oscillator runs with the new frequency word 37 core cycles after that, and ``play_clk`` follows the accumulator one cycle later. From the ``arr_clk`` edge that samples beat 2 to the first accumulation with the new word takes 20 ns plus 39 to 43 core cycles when the FIFO was empty, because the FIFO pointer crosses into the core and the descriptor waits for the next slot. At K = 5, 6 and 7 the average takes one more tree stage and the reciprocal stage and is taken a slot later, so the figures are 41 core cycles from the pop and 20 ns plus 43 to 47 core cycles from the edge that samples beat 2.

Resets
------

There is one reset pad and two soft reset bits in ``CONTROL``. The pad reset asserts asynchronously in every domain. A soft reset asserts in step with each domain's clock, in the order that `FIFO reset`_ gives, and the core soft reset also clears the core datapath at once. Every reset is released on the second edge of each domain's own clock after its request ends. A soft reset bit is set at s(48) + 2 of the frame that writes it and cleared at s(48) + 2 of a later frame, so it lasts at least one frame. Every reset also holds the arrival FIFO.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Reset
     - Clears
     - Accepts nothing meanwhile
     - Minimum length
   * - ``core_rst_n`` low
     - everything: the ring port, read-data register and ``CONTROL``, every core-space register and counter, flow state, oscillators, arrival framing, the FIFO and all three arrival-domain counters
     - arrival port, register ring (``ring_in`` ignored, ``ring_out`` held at 0), with ``play_clk`` and ``irq`` held low
     - 400 ns (10 ``ring_clk`` cycles) with all three clocks running
   * - ``CONTROL.arr_soft_reset``
     - arrival framing, the stamp synchronizer, the FIFO and its contents, ``CNT_DROP_PARTIAL``, ``CNT_DROP_FLOWID`` and ``CNT_DROP_FULL``
     - arrival port
     - one frame (1.96 us)
   * - ``CONTROL.core_soft_reset``
     - every core-space register and counter, flow state, oscillators, the FIFO and its contents, and ``CNT_DROP_FULL``
     - arrival port, and core-space commands (ack = 1, exec = 0, data unchanged), with ``play_clk`` and ``irq`` held low
     - one frame (1.96 us)

Every flop is cleared asynchronously as its domain's reset asserts. The pad reset's 400 ns spans ten cycles of the slowest clock, which covers every two-flop synchronizer and the FIFO handshake with a wide margin. A soft reset lasts at least one frame, which is 261 core cycles and 196 ``arr_clk`` cycles, far longer than any synchronizer or handshake that it must clear. The SRAM contents are kept through every reset.

Pad reset
~~~~~~~~~

The host must hold every device of the ring in reset together and send no frame until 8 ``ring_clk`` cycles after ``core_rst_n`` rises, because a frame that starts earlier is lost or misframed. The arrival port accepts from the 5th or 6th ``arr_clk`` edge after ``core_rst_n`` rises, or the 7th where a synchronizer takes one cycle more, once both FIFO sides and the core datapath are out of reset, and then frames the first descriptor that starts after ``arr_valid`` was low. Send the first beat no earlier than 2 us after ``core_rst_n`` rises to stay clear of this start-up. Because every flow is disabled after reset, a descriptor that arrives before you enable its flow is counted in ``CNT_DROP_DISABLED``.

Arrival soft reset
~~~~~~~~~~~~~~~~~~

Setting ``CONTROL.arr_soft_reset`` empties the arrival FIFO. The core takes no descriptor after the second ``core_clk`` edge after s(48) + 2 of the setting frame. The port frames, counts and stores beats until the second ``arr_clk`` edge after that, and from then on drops every beat, uncounted, until it accepts again from the 5th or 6th ``arr_clk`` edge after s(48) + 2 of the frame that clears the bit, or the 7th where a synchronizer takes one cycle more. Descriptors already taken by the core datapath are processed normally. The core datapath, the oscillators and the ring keep running, and every core-space register keeps its value.

Core soft reset
~~~~~~~~~~~~~~~

Setting ``CONTROL.core_soft_reset`` returns every core-space register to its reset value, clears every flow and stops every oscillator. The arrival port stops accepting at the second ``arr_clk`` edge after s(48) + 2 of the setting frame, once it has seen the core in reset, and accepts again from the 5th or 6th ``arr_clk`` edge after s(48) + 2 of the frame that clears the bit, or the 7th where a synchronizer takes one cycle more. ``CNT_DROP_PARTIAL`` and ``CNT_DROP_FLOWID`` keep their values, or take one step for a drop counted as the port stops. Frames addressed to the device still pass with the hop count decremented, and core-space commands come back not executed. Ring-space registers, including ``CONTROL``, stay accessible. The core datapath is seen out of reset about 4 ``ring_clk`` cycles after the bit is cleared, so a core-space frame that follows the clearing frame back to back is executed.

FIFO reset
~~~~~~~~~~

The FIFO has no reset of its own. The pad reset and both soft resets request it, and it holds both sides of the FIFO. A soft reset stops the read side first, on ``core_clk``: it shows no descriptor and takes none. The write side stops on ``arr_clk`` once it has seen that, and only then clears, with the arrival framing at an arrival soft reset. The read side clears its pointers once it has seen the write side in reset. The core therefore takes the head descriptor whole or not at all. When the request ends, each side leaves reset through its own synchronizer and then waits until it has seen, through a second synchronizer, that the other side has left too. Neither side writes a descriptor or shows one before both have left, so no stale pointer can reach the other side. The arrival port accepts beats only while the FIFO's write side runs and the core datapath is out of reset.

Ordering
--------

The core datapath gives every SRAM edge of its 4-cycle slot to one owner, and the oscillator load port to one source per cycle. Requests that can meet on one address or resource have the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring access and arrivals on the window SRAMs
     - The ring has its own edge in every slot. It never waits for arrivals and is never refused. A ring read returns the word as it stood at that edge. A ring write to an enabled flow's rows lands between two arrivals, in an order that is free, and the window holds the written value until arrivals overwrite it. Write window words only while the flow is disabled.
   * - Ring access and arrivals on the loop SRAM
     - The ring shares one edge per slot. A pending base write and a holdover job's write-back always go first. An initialisation and a holdover job's read go first until the ring access has been refused once, and after that they wait for it. A ring read of word f returns the state at its edge, which includes every update whose write-back came before it. A base that has been computed but not yet written is not seen.
   * - Ring write to an enabled flow's words f or 32 + f
     - Refused and flagged (``MEM_CMD[1]``, ``IRQ_STATUS[1]``). ``FLOW_EN`` is checked when the access gets its edge. Writes to a disabled flow's words go through.
   * - Two arrivals of one flow back to back
     - The second sees the first's sample in the window, the first's loop update and the first's lock decision. The results are the same as if they were spaced apart.
   * - A flow's first arrival and the next arrival of the flow
     - The next arrival is not a first arrival. It uses the new base, which is forwarded to it before it has been written to the SRAM.
   * - Base write and the base read of another flow
     - They use different edges and do not interact.
   * - Initialisation and arrivals of the same flow
     - Arrivals are dropped and counted in ``CNT_DROP_DISABLED`` from the ``FLOW_EN`` write until the initialisation has run.
   * - Initialisation and the ring
     - The order is free, because one core cycle of the ring's crossing into the core can move an access across a slot. A ring read of the flow's loop word while its initialisation is pending returns the word before or after the initialisation. A ring write to the flow's words is refused because the flow is enabled.
   * - Holdover job and an arrival update of the same flow
     - The update wins. A job that has not started is dropped, and a running one is cancelled. If the job's oscillator load was already done, the update's own load and write-back follow it. The loop word and the oscillator always hold the last update's or the last completed job's word.
   * - Holdover job and base writes
     - The base write goes first, and the job waits for a free edge.
   * - Holdover job and the ring
     - The order is free, as for an initialisation. A ring read of word f while the flow's holdover job is pending returns the word before or after the job. A job loses at most one slot to a ring access, and the ring brings at most one access per frame.
   * - ``FLOW_EN`` bit cleared while the flow's arrivals are in the core
     - An arrival whose sample has not yet entered the window is discarded without a count. An update whose write-back has not yet been issued is discarded, and so is a pending base write. Pending jobs of the flow are dropped.
   * - A core-space command while the device's previous one is in progress
     - Not executed (ack = 1, exec = 0). Ring-space commands always execute.
   * - A write to ``MEM_CMD`` while an access is busy
     - Ignored.
   * - An interrupt event and a write that clears its status bit, in the same core cycle
     - The bit stays set.
