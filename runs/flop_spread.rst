Flop spread of the core clock
=============================

The routed balance of the flop branches left the core clock's flop spread at
0.159 ns at the slow corner on a layout with the stagger's 48 delay cells in
front of the playout pads, over the target of 0.15 ns. The same flow had
given 0.137 ns without the stagger, and release 1.3's record lists 0.129,
0.241 and 0.164 ns for earlier ungated builds, so the balance does not hold
from one placement to the next. This record gives the cause, the change to
the routed balance and the builds that were made to judge it.

Every build ran from the clock tree or route stage to the hand-off views at 8
threads, from the build folder of the stagger layout, followed by
``make clock-report``, ``make clock-branches`` and ``make clock-slew``. The
stagger's RTL and pad plan were in the working tree for these builds and are
not part of the repository.

Cause
-----

The branch arrivals of the stagger layout (``make clock-branches``, slow
corner) put the extremes on NCO gate branches, each of which is tight in
itself:

.. code-block:: text

    flop   nco_gate_2      32  min 2.610  max 2.617  mean 2.613  depth 3-3
    flop   nco_gate_29     32  min 2.760  max 2.766  mean 2.763  depth 6-6
    flop   nco_gate_30     32  min 2.763  max 2.769  mean 2.766  depth 6-6

Three faults of the routed balance put them there, as the route stage's log
and a session on its database show.

The stage count. The routed padding took the count of stages that brought a
branch nearest its target, which leaves a branch late by up to half a stage.
The trim by size that follows can only slow a branch. A balance stage in
front of an NCO gate drives the gate's clock pin alone, and there
``sg13g2_buf_8`` and ``sg13g2_buf_16`` are the fastest sizes and
``sg13g2_buf_4`` is 0.033 ns slower. A late branch whose stages are already
at full size cannot be pulled in:

.. code-block:: text

    Clock balance: gate_30      2.541 ns, +0 stages to 2.541 ns (target 2.494), core_clk_gate_30_stage_3 sg13g2_buf_8
    Clock balance: gate_30      2.659 ns, 0 cells resized to 2.659 ns (target 2.593)

The shared chain. The routed trim resized every cell from the hub to a tap.
The chains of the east and north taps also feed the buffers of their bands'
NCO gates, so a resize there moves 16 gates with the tap. In the stagger
layout the north chain's second stage ended at ``sg13g2_buf_8``, which
delays the north tap by 0.018 ns against full size, and every north gate
with it.

The NCO gate groups. Eight gates hang on each group buffer, and the first
balance stage in front of a gate loads the group's net, with 16 fF at
``sg13g2_buf_16`` and 3.5 fF at ``sg13g2_buf_4``. A smaller first stage
slows its own branch and speeds up the other seven. ``nco_gate_2`` has no
stage, and it moved from 2.559 to 2.523 ns on the flow's wires while the
trim made its neighbours' first stages smaller. Setting seven of those
stages to ``sg13g2_buf_1`` in a session on a later routed database of the
same placement moved it by 0.035 ns. The trim took one branch at a time
and never saw this.

Change
------

The routed balance in ``flow/post_route.tcl`` and ``flow/clock_balance.tcl``
now works as follows:

- The targets are taken once, before the first change, so that the middle
  of the flops does not follow the branches that a round has just moved.
- A flop branch is padded by the early rule. It keeps the count of stages
  that leaves it at its target or early by no more than the sizes of its own
  cells can slow it. That reach is measured cell by cell on estimated
  wires. Where the sizes cannot reach that far, the branch takes the count
  that lands it nearer its target. The first round gives the branch's cells
  their full size before it counts the stages.
- A branch's own cells are its tap and the chain in front of its pin up to
  the first net that also feeds another branch. The shared chain ahead of
  that net keeps its size.
- The balance stages, which drive almost no wire, may also take
  ``sg13g2_buf_2`` and ``sg13g2_buf_1``. These slow a stage that drives the
  next one by 0.05 and 0.11 ns, with a slew of 0.13 ns at most.
- Each round trims until no trim changes a size, up to four passes, so that
  the branches of a gate group follow each other's resizes. A third round
  only trims. Each group's buffer is first sized to bring the group's latest
  branch to the target, which resized no buffer in the build below.

Builds
------

Four builds were made. Builds 1 to 3 were stopped once the route stage's log
showed that they did not converge.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Outcome
   * - 1
     - early rule, trim of every cell from the hub, sizes down to ``sg13g2_buf_1``
     - The east tap's trim resized its shared chain and took all 16 east gates 0.03 to 0.07 ns late. Stopped.
   * - 2
     - shared chain kept, sizes restored before every padding, one trim pass
     - After the first trim the east gates lay up to 0.09 ns early, since their first stages had all become smaller. The second round restored them and added stages, and the flop branches ended between 0.057 ns early and 0.052 ns late. Stopped.
   * - 3
     - trim passes until no resize
     - The passes converged but left the east gates up to 0.09 ns early with their cells at their slowest. The second round's restore and added stages then moved whole gate groups, and the flop branches ended between 0.001 ns early and 0.091 ns late. Stopped.
   * - 4
     - sizes restored in the first round only, group buffers sized first
     - Flop branches between 0.045 ns early and 0.035 ns late on the flow's wires. Built to the hand-off views.

The route stage of build 4 logs the early rule and the trim passes:

.. code-block:: text

    Clock balance: gate_30      2.541 ns, -1 stages to 2.444 ns (target 2.494, early rule)
    Clock balance: gate_30      2.539 ns, 1 cells resized to 2.593 ns (target 2.593)
    Clock balance: round 1, trim pass 1, 35 cells resized
    Clock balance: round 1, trim pass 2, 26 cells resized
    Clock balance: round 1, trim pass 3, 3 cells resized
    Clock balance: round 1, trim pass 4, 0 cells resized

Sign-off's slack, electrical and clocks checks passed on its GDS
(``signoff run --only slack,electrical,clocks``). Its final DEF has the
SHA-256 ``03c57eed8f8d1f7615aea44da78aa4cc11f5864b67ee79cfc74c9da14be19d26``.
The build ran from the working tree that became commit e4df4ac, whose
comments of the trim step in ``flow/post_route.tcl`` were reworded after the
build, with no command changed.

Results
-------

Slow corner unless marked, from the clock report, the branch arrivals, the
clock slew report and the ECO report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stagger layout before
     - Build 4
   * - Flop spread, slow / typical / fast
     - 0.159 / 0.102 / 0.095 ns
     - 0.104 / 0.097 / 0.097 ns
   * - Earliest and latest flop
     - 2.610 and 2.769 ns
     - 2.651 and 2.755 ns
   * - Core skew by pin / with SRAM latency
     - 0.557 / 0.526 ns
     - 0.537 / 0.491 ns
   * - Bound (S + L) / 2, and the worse skew over it
     - 0.537 ns, 0.020 ns
     - 0.510 ns, 0.027 ns
   * - SRAM clock pins apart
     - 0.016 ns (2.211 to 2.227 ns)
     - 0.015 ns (2.218 to 2.233 ns)
   * - Core insertion
     - 2.769 ns
     - 2.755 ns
   * - Clock-path slew, worst
     - not measured
     - 0.231 ns
   * - Hold cells
     - 0.91% (757)
     - 0.91% (750)
   * - Setup / hold after the ECO, flow's wires
     - +0.585 / +0.055 ns
     - +0.586 / +0.055 ns
   * - Setup / hold, sign-off
     - not run
     - +0.879 / +0.061 ns

The earliest branch of build 4 is ``nco_gate_29`` at 2.654 ns, and the
latest flops sit under the north tap, whose own leaves span 2.669 to
2.755 ns. The clock tree now holds 7 ``sg13g2_buf_1`` and 29
``sg13g2_buf_2`` cells, against none and 26 before. The fast spread stays
below the slow one with these cells in place.

Open and unchecked
------------------

- The rule has been judged on one placement. A layout without the stagger
  was not built with it.
- The gate groups still couple. Within one trim pass of build 4,
  ``nco_gate_29`` moved from 2.589 to 2.528 ns on the flow's wires as its
  neighbours were trimmed, and it ended 0.045 ns early. A trim that judges
  each resize by the root mean square offset of the whole group was run in
  a session on build 4's routed database and found no resize that lowers it
  in any of the four groups (0.017 to 0.022 ns), so what is left needs whole
  stages. It was not built into the flow.
- The worse core skew is 0.027 ns over its bound, within the 0.03 ns allowed
  but close to it, because the SRAM pins lead the flops by 0.472 to
  0.487 ns, where half the largest latency is 0.458 ns.
- The balance after the clock tree still uses the nearest count, and the
  gated build was not built with the new rule.
- Sign-off's full run was not made. Only its slack, electrical and clocks
  checks ran, on build 4.
