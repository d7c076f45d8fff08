Runs
====

One row per run that decided something. Setup figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.2 ns uncertainty, hold at the fast corner.
Release 1.0 is commit 25e151a, release 1.1 commit 7a3f337, release 1.2
commit 66a3929, release 1.3 commit da8ea5d, release 1.4 commit f9bd92d and release 1.5 commit dae4f11, in the rows so marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 100 um channels, K = 4
     - c1bf4a9
     - global route
     - n/a
     - n/a
     - n/a
     - 21,885
     - not run
     - 856,440
     - ``placement_channels.rst``
   * - 160 um channels, K = 4
     - c1bf4a9
     - global route
     - n/a
     - n/a
     - n/a
     - 4,256
     - not run
     - 856,440
     - ``placement_channels.rst``
   * - 200 um channels, timing-driven, NCO bands, K = 4
     - b0fce65
     - detailed placement
     - 0.00
     - 0.00
     - -0.62 (ideal clocks)
     - 117
     - not run
     - 856,440 (synthesis)
     - ``placement_channels.rst``
   * - first routed chip, stock tree, K = 4
     - 46e7ef4
     - GDS (flow's own)
     - +0.07 (sign-off timing only)
     - 0.00
     - -0.048 in shift and capture
     - 0
     - not run
     - 1,124,350 (placed standard cells)
     - ``first_route.rst``
   * - K = 2, before the phase fix
     - d30329f
     - detailed placement
     - -1.87
     - -59.69
     - not checked
     - not checked
     - not run
     - 780,696 (synthesis)
     - ``placement_timing.rst``
   * - K = 2, phase off the read paths
     - 191ddaa
     - detailed placement
     - -0.80
     - -5.42
     - not checked
     - not checked
     - not run
     - 780,696 (synthesis)
     - ``placement_timing.rst``
   * - routed, designed trunk, K = 2
     - d30329f, 90b8664
     - routed (flow's GDS)
     - +0.556
     - 0.00
     - +0.091 (all modes)
     - 138 after global route
     - 57 router markers, supply grid only
     - 1,048,390 (placed standard cells)
     - ``routed_k2.rst``
   * - build run, designed trunk, K = 2, phase fix
     - 191ddaa, 90b8664
     - routed (flow's GDS)
     - +0.241
     - 0.00
     - +0.106 (shift and capture, fast)
     - none over capacity after repair
     - 65 router markers, supply grid only
     - not read
     - ``routed_k2.rst``
   * - whole sign-off of the build run
     - 191ddaa, 90b8664
     - GDS with seal ring and fill, SIGNOFF FAIL
     - +0.241
     - 0.00
     - +0.106
     - none
     - 65 (TV2.a, TV2.b)
     - not read
     - ``signoff_first.rst``
   * - single feed cuts, bond pad views
     - 191ddaa, c1f9358
     - GDS with seal ring and fill, sign-off layout, decks and timing
     - +0.241
     - 0.00
     - +0.106
     - none
     - 0
     - 1,053,500 (placed standard cells)
     - ``layout_closing.rst``
   * - write-bus trunk padding, setup margin 0
     - 191ddaa, c1f9358 with the trunk step
     - routed, sign-off timing
     - -0.116
     - -0.314
     - not read
     - none
     - not run
     - not read
     - ``layout_closing.rst``
   * - write-bus trunk padding, setup margin 0.2 ns
     - 191ddaa, 834d933
     - routed, sign-off timing
     - +0.572
     - 0.00
     - +0.089
     - none
     - not run
     - not read
     - ``layout_closing.rst``
   * - release run from a clean checkout
     - 191ddaa, f4d439a
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row only)
     - +0.572
     - 0.00
     - +0.089
     - none
     - 0
     - 1,058,403 (placed standard cells)
     - ``signoff_release.rst``
   * - clock branches of buffers and inverters, ECO stage in the chain
     - 191ddaa, 111db34
     - GDS with seal ring and fill, sign-off timing
     - +0.274
     - 0.00
     - +0.091
     - none
     - not run
     - not read
     - ``signoff_release.rst`` (electrical failed: one clock-gate net of fanout 16)
   * - release candidate from a clean checkout
     - 191ddaa, 9810223
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row only)
     - +0.248
     - 0.00
     - +0.078
     - none
     - 0
     - 1,055,304 (placed standard cells)
     - ``signoff_release.rst``
   * - release 1.0 from a clean checkout, record compared
     - 191ddaa, 25e151a
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row only)
     - +0.248
     - 0.00
     - +0.078
     - none
     - 0
     - 1,055,304 (placed standard cells)
     - ``signoff_release.rst`` (release 1.0)
   * - ECO 1 bench, coverage and mutants, patched RTL
     - 191ddaa, 9c08513 (``eco/``)
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - ``eco1_function.rst``
   * - ECO 1 edit, first placement of its gates (all beside the ring request's gate)
     - before 60d8c2d, not committed
     - routed ECO edit
     - -0.206 (flow's extraction)
     - not read
     - +0.103 (flow's extraction)
     - none
     - 0 (router)
     - not read
     - ``eco1.rst`` (a 450 um wire on the root of ``init_start``)
   * - ECO 1 with its gates by the roots' drivers, 2-input OR behind the OR3
     - 60d8c2d with the nets renamed, not committed
     - GDS with seal ring and fill, sign-off's fast checks
     - +0.061
     - 0.00
     - +0.078
     - none
     - 0 (router)
     - not read
     - ``eco1.rst``
   * - ECO 1 with a wider OR and ``hold_start`` gated on its early input
     - eacfa70
     - GDS with seal ring and fill, sign-off's fast checks
     - +0.150
     - 0.00
     - +0.078
     - none
     - 0 (router)
     - 1,055,431 (clock report)
     - ``eco1.rst``
   * - release 1.1 from a clean checkout: release 1.0 rebuilt, record compared
     - 191ddaa, 7a3f337
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row only), final DEF byte for byte release 1.0's
     - +0.248
     - 0.00
     - +0.078
     - none
     - 0
     - 1,055,304 (placed standard cells)
     - ``eco1.rst`` (release 1.1)
   * - release 1.1 from a clean checkout: ECO 1 on release 1.0's database, record written
     - 191ddaa, 7a3f337 (``eco/``)
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row only)
     - +0.150
     - 0.00
     - +0.078
     - none
     - 0
     - 1,055,453 (placed standard cells)
     - ``eco1.rst`` (release 1.1)
   * - timing correlation of release 1.0's final layout, wires read per corner
     - 25e151a (layout), this record's commit (flow settings)
     - routed layout re-timed, no new layout
     - +0.232 (sign-off +0.248)
     - 0.00
     - +0.108 (sign-off +0.078)
     - n/a
     - not run
     - n/a
     - ``timing_correlation.rst``
   * - clock gates by synthesis, 296 gates for 2,066 registers, 202 registers left ungated
     - f52abc2
     - global placement with scan stitched, floorplan check FAIL (starting utilization 50.7%)
     - -0.97 (ideal clocks, global placement)
     - -1.70
     - n/a
     - n/a
     - not run
     - 765,815 (synthesis)
     - ``clock_gating.rst``
   * - release 1.1 rebuilt from its commit (``make rebuild-release``), release 1.0 first
     - e51ba3a
     - GDS with seal ring and fill for both, SIGNOFF OPEN (tool row only), both final DEFs byte for byte
     - +0.150
     - 0.00
     - +0.078
     - none
     - 0
     - 1,055,431 (standard cells)
     - ``release12.rst``
   * - tracking tree of one strong stage, ungated netlist, before the wire correlation
     - c590bf7
     - routed, sign-off's slack and electrical checks only
     - +0.587
     - 0.00
     - +0.104
     - none
     - not run
     - n/a (hold cells 0.96%)
     - ``release12.rst``
   * - tracking tree with clock gating, gates copied per 150 um group
     - 12e8d33
     - hand-off views, clock report FAIL (flop spread 0.263 ns), sign-off's slack, electrical and power checks only (66.57 mW)
     - +0.703
     - 0.00
     - +0.089
     - none
     - not run
     - n/a (hold cells 1.08%)
     - ``release12.rst``
   * - release 1.2 from a clean checkout, record written
     - 66a3929
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row and power goal, both pending); 17 own checks pass
     - +0.542
     - 0.00
     - +0.063
     - none
     - 0
     - 1,048,654 (standard cells)
     - ``release12.rst`` (release 1.2)
   * - cells left driving nothing removed at the scan stitch, second hold step taken out, four threads
     - 1b5463f
     - hand-off views, sign-off's slack check only; own checks of the record pass
     - +0.479
     - 0.00
     - +0.064
     - none
     - not run
     - 1,048,342 (standard cells)
     - ``unloaded_cells.rst``
   * - trace of release 1.2's gated tree (gates copied per 150 um group), eight threads
     - 9b2de10 with ``CLOCK_GATING=1``
     - routed; trace only: flop spread 0.240 ns routed, gated groups -0.178 to +0.097 ns from their taps
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``release13.rst``
   * - gated G2: gates kept with their registers by placement, leaf buffer behind each gate, routed trims by size
     - before 8b72452
     - hand-off views, clock report FAIL (skew by pin 0.602 ns; spread 0.133 ns), sign-off's slack, electrical (tap fanout 13) and power checks only (65.65 mW)
     - +0.447
     - 0.00
     - +0.071
     - none
     - not run
     - n/a
     - ``release13.rst``
   * - gated G4: G2 with finer SRAM trim, split tree nets, setup repaired to the goal
     - 8b72452
     - hand-off views, clock report (spread 0.200 ns), sign-off's slack, electrical, clocks and power checks pass (65.66 mW)
     - +0.524
     - 0.00
     - +0.058
     - none
     - not run
     - n/a (hold cells 0.82%)
     - ``release13.rst``
   * - gated G5 to G7: locked legalization of route changes, late gates moved up, routed trims of the tree builder's cells
     - 2ef0cfb, 54d5a56, 4e02bce
     - hand-off views and clock report only: spread 0.159, 0.177 and 0.254 ns
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``release13.rst``
   * - ungated builds with the gated build's routed trims
     - before 8b72452, 4e02bce, c08377f
     - hand-off views and clock report only: spread 0.129, 0.241 and 0.164 ns
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``release13.rst``
   * - release 1.3 from a clean checkout beside the lock, record written
     - da8ea5d
     - GDS with seal ring and fill, SIGNOFF OPEN (tool row and power goal, both pending); 19 own checks pass; strict antenna deck 0 markers
     - +0.661
     - 0.00
     - +0.064
     - none
     - 0
     - 1,048,382 (standard cells)
     - ``release13.rst`` (release 1.3)
   * - ungated, SRAM feed stages at the channel mouths, trimmed on the routed layout
     - working tree after 12a462e
     - hand-off views and clock report only: SRAM pins 0.079 ns apart, spread 0.161 ns
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``sram_channels.rst``
   * - ungated, SRAM feed stages west of the halo, one greedy trim by size
     - 7420299
     - hand-off views and clock report only: SRAM pins 0.004 ns apart, worse skew 0.009 ns over its bound, spread 0.152 ns
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``sram_channels.rst``
   * - ungated, routed flop branches trimmed by size too
     - db44d0a
     - hand-off views and clock report: SRAM pins 0.004 ns apart, worse skew 0.016 ns over its bound, spread 0.137 / 0.097 / 0.084 ns; sign-off's slack, electrical and clocks checks pass
     - +0.682
     - 0.00
     - +0.064
     - none
     - not run
     - n/a
     - ``sram_channels.rst``
   * - ungated with the stagger, routed flop branches by the early rule, every cell from the hub trimmed
     - working tree after aacfeef
     - route stage only: the east tap's trim moved the east NCO gates 0.03 to 0.07 ns late, stopped
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``flop_spread.rst``
   * - ungated with the stagger, shared chains kept, sizes restored before every padding
     - working tree after aacfeef
     - route stage only: flop branches 0.057 ns early to 0.052 ns late on the flow's wires, stopped
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``flop_spread.rst``
   * - ungated with the stagger, trim passes until no resize
     - working tree after aacfeef
     - route stage only: flop branches 0.001 ns early to 0.091 ns late on the flow's wires, stopped
     - n/a
     - n/a
     - n/a
     - none
     - not run
     - n/a
     - ``flop_spread.rst``
   * - ungated with the stagger, sizes restored in the first round only
     - e4df4ac
     - hand-off views and clock report: spread 0.104 / 0.097 / 0.097 ns, worse skew 0.027 ns over its bound, SRAM pins 0.015 ns apart; sign-off's slack, electrical and clocks checks pass
     - +0.879
     - 0.00
     - +0.061
     - none
     - not run
     - n/a
     - ``flop_spread.rst``
   * - release 1.4 design, judged in a working clone (same DEF as the release)
     - e58a96a
     - hand-off views, clock report, sign-off's slack, electrical and clocks checks: spread 0.124 / 0.088 / 0.076 ns, SRAM pins 0.024 ns apart, worse skew 0.029 ns over its bound
     - +0.862
     - 0.00
     - +0.056
     - none
     - not run
     - 1,051,156
     - ``release14.rst``
   * - first release run of release 1.4, SIGNOFF FAIL (mutants, floorplan check, port paths)
     - a91cf8a
     - sign-off and the project's checks
     - +0.862
     - 0.00
     - +0.056
     - none
     - 0
     - 1,051,211
     - ``release14.rst``
   * - release run of release 1.4
     - f9bd92d
     - sign-off, SIGNOFF OPEN (routing tool row, power goal, mutants), all 20 of the project's checks pass
     - +0.862
     - 0.00
     - +0.056
     - none
     - 0
     - 1,051,211
     - ``release14.rst`` (release 1.4)
   * - first release run of release 1.5, SIGNOFF FAIL (crossing entry name, port paths on release 1.4's case table)
     - 77882b2
     - sign-off and the project's checks
     - +0.657
     - 0.00
     - +0.058
     - none
     - 0
     - 1,050,363
     - ``release15.rst``
   * - switching analysis of the pad plan in release 1.5, three fast-corner cases missed as in release 1.4
     - 63c76da
     - all 78 decks at 5.0 nH, every one converged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release15.rst``, ``pad_switching_release15.tsv``
   * - release run of release 1.5 (sign-off again on the first run's build)
     - dae4f11
     - sign-off, SIGNOFF OPEN (routing tool row, power goal, mutants), all 22 of the project's checks pass
     - +0.657
     - 0.00
     - +0.058
     - none
     - 0
     - 1,050,363
     - ``release15.rst`` (release 1.5)
