Timing correlation with sign-off
================================

Release 1.0's flow read setup +0.392 ns on its final extracted wires, where
sign-off read +0.248 ns on the same DEF (func mode, slow corner), and a 0.2 ns
repair margin from one failed run stood in for the difference. This record
splits that gap into its causes on release 1.0's final layout (the ECO
variant's ``6_final.odb``, whose DEF sign-off timed in the release run of
``runs/eco1.rst``), closes it in the flow's parasitics, and sets the repair
margins from what remains.

``make correlation`` re-times the flow's final database under each mode's SDC
as sign-off sources it (func, shift, capture), one corner a session at the
slow and fast corners, and reads sign-off's timing reports, constraints as
timed, Liberty files and SPEF for the same mode and corner. Each session reads
one SPEF, because a second one leaves the nets it lacks as the first had them.
The table then takes sign-off's inputs into the flow's timer one at a time,
compares every endpoint near the worst, and times the flow's merged constraint
set. The target fails when the func setup gap at the slow corner or the gap
of the worst hold at the fast corner exceeds 0.03 ns, and the run stops with
a message when a report, section or figure is missing or unreadable
(``make correlation-case`` takes the worst setup line out of one report).

Before
------

Worst slack in ns on release 1.0, flow minus sign-off in the gap columns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow setup
     - Sign-off setup
     - Gap
     - Flow hold
     - Sign-off hold
     - Gap
   * - func
     - slow
     - +0.392
     - +0.248
     - +0.144
     - +0.218
     - +0.255
     - -0.037
   * - func
     - fast
     - +2.654
     - +2.790
     - -0.136
     - +0.141
     - +0.143
     - -0.001
   * - shift
     - slow
     - +1.403
     - +1.321
     - +0.083
     - +0.306
     - +0.326
     - -0.019
   * - shift
     - fast
     - +4.864
     - +5.021
     - -0.157
     - +0.104
     - +0.078
     - +0.026
   * - capture
     - slow
     - +1.403
     - +1.321
     - +0.083
     - +0.218
     - +0.255
     - -0.037
   * - capture
     - fast
     - +4.864
     - +5.021
     - -0.157
     - +0.104
     - +0.078
     - +0.026

The flow's own ECO report of the same layout, timed with both corners in one
session, gave +0.392 and +0.103 ns, the same as these single-corner sessions.

Parts of the gap
----------------

Each row takes one more of sign-off's inputs into the flow's timer:

.. list-table::
   :header-rows: 1

   * - Input taken from sign-off
     - func setup, slow
     - Change
     - shift hold, fast
     - Change
   * - none (the flow's timing)
     - +0.392
     -
     - +0.104
     -
   * - SPEF
     - +0.248
     - -0.143
     - +0.079
     - -0.025
   * - derates
     - +0.248
     - 0.000
     - +0.079
     - 0.000
   * - clock reconvergence pessimism removal
     - +0.248
     - 0.000
     - +0.079
     - 0.000
   * - uncertainty
     - +0.248
     - 0.000
     - +0.079
     - 0.000
   * - Liberty files
     - +0.248
     - 0.000
     - +0.079
     - 0.000
   * - sign-off's own report
     - +0.248
     - -0.001
     - +0.078
     - -0.001

The whole gap is in the wires. The settings match already: both read 5%
early and late derates on cells and wires and the uncertainties from the same
SDC lines (sign-off's constraints as timed show nothing else), both run
on-chip variation with CRPR on, and the flow's platform copies of the pad
Liberty and the kit's SRAM views time the same as sign-off's files. Each
setting is in force on the flow's side: CRPR off moves func setup by
-0.077 ns, derates off by +0.447 ns. With sign-off's SPEF the flow's timer
lands within 0.001 ns of sign-off's worst figures, and within 0.025 ns of it
at every endpoint near the worst.

Causes in the wires
-------------------

Sign-off extracts the layout once and scales the capacitance unit of that
SPEF by 1.12 at the slow corner and 0.88 at the fast one. The flow read one
nominal SPEF for both corners. Sign-off also leaves the 58 nets from the
ports to their pad cells unannotated, where the flow read 1.62 pF of bond-pad
metal on each, which slowed every input pad (``core_clk``'s ``p2c`` by 45 ps
at the slow corner).

The two extractions read the same rules and also differ by layer. On nets of
more than 2 fF, sign-off's nominal capacitance is 0.955 of the flow's at the
median. On nets of more than 20 um it is 0.916, 0.959, 1.007 and 0.984 where
most of the wire lies on Metal2, Metal3, Metal4 and Metal5, with no
dependence on the distance to the core edge. Resistance matches within
0.5%, except on the eight double-width trunk nets of the ``clock_trunk``
rule, where sign-off reads 1.37 times the flow's resistance and 0.87 of its
capacitance::

    core_clk_root_net   R 973 ohm (flow)   1408 ohm (sign-off)
    core_clk_root:X to core_clk_pad_90:A   Elmore 0.079 ns (flow)   0.106 ns (sign-off)

That net feeds the arrival clock mux, whose registers end the worst hold
path of the fast corner.

Fix
---

``flow/parasitics.tcl`` now holds the flow's reading of its extraction, and
``extract_wires`` in ``flow/route_change.tcl`` calls it in two places:

- ``extraction_rules`` writes a copy of the platform's rules with each
  layer's coupling and fringe capacitance scaled (Metal1 0.955, Metal2 0.898,
  Metal3 0.967, Metal4 1.030, Metal5 0.989), which the extraction reads. The
  layer factors came from the medians above and one more round on the
  scaled extraction; Metal1 carries too little wire to fit and takes the
  median of all nets. Per net, sign-off's nominal capacitance is then 0.998
  of the flow's at the median (0.945 to 1.031 from the 10th to the 90th
  percentile, against 0.886 to 1.009 before).
- ``read_corner_wires`` reads a copy of the SPEF for each corner, without
  the port nets, with the capacitance unit scaled by 1.11 at the slow corner
  and 0.88 at the fast one, and with the trunk nets' resistance scaled by
  1.37 and their capacitance by 0.87. The fast factor is sign-off's. The
  slow one is a point below sign-off's 1.12, which brings the median gap of
  the endpoints near the worst setup from -0.023 to -0.008 ns.

The same corner factors scale the platform's layer values for the estimates
before routing. The hold target took three attempts:

.. list-table::
   :header-rows: 1

   * - Wires read
     - func setup gap, slow
     - Hold gap, fast
   * - sign-off's corner factors times the median ratio (1.074, 0.84), port nets left out
     - 0.000
     - +0.048
   * - and the trunk nets' resistance and capacitance
     - +0.009
     - +0.034
   * - and the rules scaled by layer, corner factors 1.11 and 0.88
     - -0.016
     - +0.030

The ECO stage, run on release 1.0's routed database with these settings,
read the merged set's figures below with both corners in one session, so the
flow's own stages read the copies as the correlation does::

    Wires at corner slow: capacitance times 1.11, 58 port nets left out, 8 trunk nets scaled
    Wires at corner fast: capacitance times 0.88, 58 port nets left out, 8 trunk nets scaled
    ECO: before setup 0.232 ns (TNS 0.000 ns), hold 0.107 ns (TNS 0.000 ns) on extracted wires
    ECO: nothing to repair, setup and hold slack above their margins (0.06 and 0.05 ns)

After
-----

The same layout, extracted and read as the flow now does:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Flow setup
     - Sign-off setup
     - Gap
     - Flow hold
     - Sign-off hold
     - Gap
   * - func
     - slow
     - +0.232
     - +0.248
     - -0.016
     - +0.260
     - +0.255
     - +0.005
   * - func
     - fast
     - +2.785
     - +2.790
     - -0.005
     - +0.143
     - +0.143
     - 0.000
   * - shift
     - slow
     - +1.328
     - +1.321
     - +0.007
     - +0.333
     - +0.326
     - +0.007
   * - shift
     - fast
     - +5.020
     - +5.021
     - 0.000
     - +0.108
     - +0.078
     - +0.030
   * - capture
     - slow
     - +1.328
     - +1.321
     - +0.007
     - +0.260
     - +0.255
     - +0.005
   * - capture
     - fast
     - +5.020
     - +5.021
     - 0.000
     - +0.108
     - +0.078
     - +0.030

Both held figures are within 0.03 ns, the fast hold at the bound itself.

Endpoint by endpoint, the flow's slack minus sign-off's, at endpoints within
1 ns of the worst setup or 0.3 ns of the worst hold at sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Wires
     - Median
     - 95%
     - 99%
     - Most
   * - func setup, slow
     - extracted, before
     - +0.106
     - +0.198
     - +0.328
     - +0.348
   * - func setup, slow
     - extracted, after
     - -0.008
     - +0.024
     - +0.054
     - +0.060
   * - func setup, slow
     - estimated, before
     - +0.092
     - +0.326
     - +0.488
     - +0.781
   * - func setup, slow
     - estimated, after
     - -0.036
     - +0.175
     - +0.356
     - +0.566
   * - shift hold, fast
     - extracted, before
     - +0.005
     - +0.016
     - +0.037
     - +0.060
   * - shift hold, fast
     - extracted, after
     - 0.000
     - +0.003
     - +0.008
     - +0.030
   * - func hold, fast
     - estimated, after
     - 0.000
     - +0.025
     - +0.082
     - +0.231

The estimated rows time the final layout on the wires that the flow estimates
from its placement, which stands in for the placement that the repair before
routing sees. The largest setup gap on extracted wires that remains is at
``u_loop_engine.sram_wdata`` (+0.060 ns, sign-off slack +0.80 ns and more).
Hold at the slow corner reads up to 0.069 ns better than sign-off in shift
and capture, where sign-off's worst hold there is +0.255 ns.

Merged constraint set
---------------------

The flow repairs with one constraint set, ``constraints/func.sdc`` with the
test controls free, so that shift and capture hold is repaired too. On the
flow's wires it reads:

.. list-table::
   :header-rows: 1

   * - Check
     - Merged set
     - Mode constraints
     - Difference
   * - setup, slow corner (func)
     - +0.232
     - +0.232
     - 0.000
   * - hold, fast corner (worst of the three modes)
     - +0.107
     - +0.108
     - -0.001

The merged set's worst hold is the scan-in path to
``u_arr_capture.data_q[5]``, which shift and capture time against
``core_clk`` too, and it reads that path 0.001 ns worse than the mode
constraints. Before the fix the difference was the same (+0.103 against
+0.104 ns). The merged set stays the flow's repair constraint set.

Repair margins
--------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - Now
     - Measurement
   * - ``ECO_SETUP_MARGIN``
     - 0.05
     - 0.06
     - extracted setup at most 0.060 ns better than sign-off at any endpoint within 1 ns of the worst
   * - ``ECO_HOLD_MARGIN``
     - 0.05
     - 0.05
     - extracted hold at the fast corner at most 0.030 ns better than sign-off at any endpoint within 0.3 ns of the worst
   * - ``ROUTE_HOLD_MARGIN``
     - 0.1
     - 0.05
     - as ``ECO_HOLD_MARGIN``
   * - ``SETUP_SLACK_MARGIN``
     - 0.2
     - 0.2
     - estimated setup at most 0.175 ns better than sign-off at 95% of the endpoints within 1 ns of the worst
   * - ``HOLD_SLACK_MARGIN``
     - 0.1
     - 0.1
     - estimated hold at the fast corner at most 0.082 ns better than sign-off at 99% of the endpoints within 0.3 ns of the worst
   * - ``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``
     - 70, 50
     - 70, 50
     - not measured here

Open
----

- Hold at the fast corner lies 0.030 ns from sign-off's, on the bound,
  although 99% of the endpoints lie within 0.008 ns. The worst is the scan-in
  path from ``arr_data`` to ``u_arr_capture.data_q``. Its data nets still
  read more ground capacitance in the flow than at sign-off (the net behind
  ``load_slew10130``: 0.0376 against 0.0290 pF nominal before the layer
  scaling, with the same 222 ohm), which neither a corner nor a layer factor
  removes. Before the fix this figure was +0.026 ns only because the port
  nets' capacitance and the nominal corner offset each other. The hold
  margins on extracted wires cover it.
- The factors are fitted on release 1.0 alone. Run ``make correlation`` on
  every new layout, and fit them again when the clock trunk or its rule
  changes.
- No new layout was built with these settings. Only the ECO stage was run on
  release 1.0's routed database, and it found nothing to repair. How the
  scaled estimates and the new margins move placement, the clock tree and
  the repair is for the next layout run to show.
- The stock final report of the flow still reads its own extraction once for
  both corners, so its figures are not the flow's timing.
- The hand-off views (``scripts/write_views.tcl``) extract every corner's
  SPEF and timing model at nominal capacitance, with the kit's rules, and
  the clock report and clock slew check time those SPEFs. Sign-off scales
  them by 1.12 and 0.88, so those figures carry the same corner offset as
  the flow's timing had before this fix.
- The typical corner is not correlated, since the flow has no typical corner.

Re-running
----------

On a new layout, once ``make signoff`` has written sign-off's reports::

    make correlation THREADS=2
    make correlation-case THREADS=2

Between layouts, a ``signoff run signoff/acr_chip.toml --only timing --out
DIR`` serves as well, with ``CORRELATION_SIGNOFF=DIR``. Such a run on release
1.0's DEF from this checkout read the release run's figures again (setup
+0.247752 ns, hold +0.078124 ns), and the correlation on it gave the same
table and failed on its bad input.

``CORRELATION_DB`` (default the final database), ``CORRELATION_SIGNOFF``
(default ``build/signoff/acr_chip``) and ``CORRELATION_DIR`` (default
``build/acr_chip/checks/correlation``) name another layout, sign-off run or
output folder. The table is written to ``correlation.rst`` in the output
folder. The figures above came from ``CORRELATION_FLAGS`` set to
``--flow-spef`` with the ECO stage's SPEF and the parasitics files of commit
a2877bc for the first table, and from the settings of this commit for the
second.
