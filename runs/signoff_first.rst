First whole sign-off run
========================

The build run of ``runs/routed_k2.rst`` (RTL of commit 191ddaa, layout
scripts of 90b8664) was finished with ``make gds`` (seal ring, own fill of
Metal1 to Metal5, Activ and GatPoly in 200 um tiles, the kit's TopMetal fill)
and ``make handoff``, and then ``signoff run signoff/acr_chip.toml`` ran
whole. It took 75 minutes, 39 of them in LVS.

Verdict: SIGNOFF FAIL. 25 checks passed, among them gatesim, equiv, rtl,
structure, crossings, placement, grid, antenna, power, ir, lvs, slack, clocks,
electrical, sdc, constrained and exceptions, and the kit's density rules.

::

    FAIL  drc      rule/TV2.a  25 of 'TopVia2 width: 0.9 um' at (1205.48, 2096.70) ...
                   rule/TV2.b  40 of 'Min. TopVia2 space: 1.06 um' at (448.50, 352.88) ...
    ERROR macros   liberty/bondpad_70x70  its [[macro]] needs a lib; no behavioural model
    ERROR record   runs/signoff.csv has no row for acr_chip
    OPEN  routing  top_layer: 58 nets above Metal5 (pad ports on the bond pads' TopMetal2)
    OPEN  mutants  80 % (at least 85), 24 of 30 caught
    figures: setup_slack_ns=0.2406 hold_slack_ns=0.1056 power_mw=78.33 ir_drop_pct=0.333
             die_area_um2=5953600 core_area_um2=2954651 utilisation_pct=51.0

The DRC markers are the router's 65 TopVia2 faults where the supply feeds
meet the core ring near the west pads. The bond pad entry lacks a timing view
and a model. The routing item counts the pad ports, which sit on the bond
pads' TopMetal2, against the Metal5 signal limit.

The project's checks on the same layout: clock report pass (core insertion
2.655 ns, skew 0.515 ns by pin arrival and 0.538 ns with SRAM latency, hold
cells 1.69%), pad list, TopMetal2 spacing (worst 5.000 um), scan shift
(17 chains) and the four-state check pass; clock slew had no limit to judge.
The floorplan check fails 16 items on the final DEF, because it counts the
filler cells into utilization and does not trace chains and the scan enable
through the clock tree and repair buffers; it was written for the placed DEF
and must be changed before it can judge a final one.

Fill coverage: Metal1 41.7%, Metal2 49.1%, Metal3 49.7%, Metal4 51.5%,
Metal5 52.8%, Activ 36.6%, GatPoly 16.4%.
