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

The two extractions also differ net by net. On nets over 5 fF, sign-off's
nominal capacitance is 0.97 of the flow's at the median (0.91 to 1.01 from the
10th to the 90th percentile), with no dependence on the distance to the core
edge, and the resistance matches within 0.5%. The exception is the eight
double-width trunk nets of the ``clock_trunk`` rule, where sign-off reads 1.37
times the flow's resistance and 0.87 of its capacitance::

    core_clk_root_net   R 973 ohm (flow)   1408 ohm (sign-off)
    core_clk_root:X to core_clk_pad_90:A   Elmore 0.079 ns (flow)   0.106 ns (sign-off)

Fix
---

``flow/parasitics.tcl`` now reads the flow's extraction per corner, as
``read_corner_wires``, which ``extract_wires`` in ``flow/route_change.tcl``
calls in place of a plain read. Each corner reads a copy of the SPEF without
the port nets, with the capacitance unit scaled by 1.074 at the slow corner
and 0.84 at the fast one, and with the trunk nets' resistance scaled by 1.37
and their capacitance by 0.92. The corner factors are sign-off's 1.12 and 0.88
times the measured capacitance ratio of 0.955 (all nets); the slow one was
then trimmed to 1.074 on the func setup figure. The same corner factors now
scale the platform's layer values for the estimates before routing.

The ECO stage run on release 1.0's routed database with these settings read
the same figures as this table (setup +0.257 ns, hold +0.112 ns, with both
corners in one session), so the flow's own stages read the copies as the
correlation does::

    Wires at corner slow: capacitance times 1.074, 58 port nets left out, 8 trunk nets scaled
    Wires at corner fast: capacitance times 0.84, 58 port nets left out, 8 trunk nets scaled
    ECO: before setup 0.257 ns (TNS 0.000 ns), hold 0.112 ns (TNS 0.000 ns) on extracted wires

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
     - +0.257
     - +0.248
     - +0.009
     - +0.256
     - +0.255
     - +0.001
   * - func
     - fast
     - +2.793
     - +2.790
     - +0.002
     - +0.142
     - +0.143
     - 0.000
   * - shift
     - slow
     - +1.351
     - +1.321
     - +0.031
     - +0.329
     - +0.326
     - +0.004
   * - shift
     - fast
     - +5.036
     - +5.021
     - +0.016
     - +0.112
     - +0.078
     - +0.034
   * - capture
     - slow
     - +1.351
     - +1.321
     - +0.031
     - +0.256
     - +0.255
     - +0.001
   * - capture
     - fast
     - +5.036
     - +5.021
     - +0.016
     - +0.112
     - +0.078
     - +0.034

Endpoint by endpoint, the flow's slack minus sign-off's, at endpoints within
1 ns of the worst setup or 0.3 ns of the worst hold at sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Wires
     - Median
     - 99%
     - Most
   * - func setup, slow
     - extracted, before
     - +0.107
     - +0.328
     - +0.348
   * - func setup, slow
     - extracted, after
     - +0.005
     - +0.124
     - +0.132
   * - func setup, slow
     - estimated, before
     - +0.092
     - +0.488
     - +0.781
   * - func setup, slow
     - estimated, after
     - +0.001
     - +0.411
     - +0.643
   * - shift hold, fast
     - extracted, before
     - +0.005
     - +0.037
     - +0.060
   * - shift hold, fast
     - extracted, after
     - 0.000
     - +0.006
     - +0.037
   * - func hold, fast
     - estimated, after
     - -0.001
     - +0.072
     - +0.218

The estimated rows time the final layout on the wires that the flow estimates
from its placement, which stands in for the placement that the repair before
routing sees. The largest setup gaps on extracted wires that remain are at
``u_loop_engine.sram_wdata`` (+0.13 ns, sign-off slack +0.80 to +0.94 ns).
Hold at the slow corner reads up to 0.092 ns better than sign-off in shift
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
     - +0.257
     - +0.257
     - 0.000
   * - hold, fast corner (worst of the three modes)
     - +0.112
     - +0.112
     - -0.001

The merged set's worst hold is the scan-in path to
``u_arr_capture.data_q[7]``, which shift and capture time against
``core_clk`` too. It is kept as the flow's repair constraint set.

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
     - 0.13
     - extracted setup at most 0.132 ns better than sign-off at any endpoint within 1 ns of the worst
   * - ``ECO_HOLD_MARGIN``
     - 0.05
     - 0.05
     - extracted hold at the fast corner at most 0.037 ns better than sign-off at any endpoint within 0.3 ns of the worst
   * - ``ROUTE_HOLD_MARGIN``
     - 0.1
     - 0.05
     - as ``ECO_HOLD_MARGIN``
   * - ``SETUP_SLACK_MARGIN``
     - 0.2
     - 0.2
     - estimated setup at most 0.221 ns better than sign-off at 95% of the endpoints within 1 ns of the worst
   * - ``HOLD_SLACK_MARGIN``
     - 0.1
     - 0.1
     - estimated hold at most 0.072 ns better than sign-off at 99% of the endpoints within 0.3 ns of the worst
   * - ``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``
     - 70, 50
     - 70, 50
     - not measured here

Open
----

- Hold at the fast corner stays 0.034 ns from sign-off's, over the 0.03 ns
  target, although 99% of the endpoints lie within 0.006 ns. The worst is the
  scan-in path from ``arr_data`` to ``u_arr_capture.data_q``. Its data nets
  read more ground capacitance in the flow than at sign-off (the net behind
  ``load_slew10130``: 0.0376 against 0.0290 pF nominal, with the same 222 ohm),
  which no corner factor can remove, since a lower factor lifts the bulk of
  the endpoints off sign-off. Before the fix this figure was within the
  target at +0.026 ns only because the port nets' capacitance and the nominal
  corner offset each other. The hold margins above cover it.
- The factors are fitted on release 1.0 alone. Run ``make correlation`` on
  every new layout, and fit them again when the clock trunk or its rule
  changes.
- No new layout was built with these settings. Only the ECO stage was run on
  release 1.0's routed database. Its hold repair padded 4 endpoints that met
  hold narrowly, which the repair does for coupling and variation, and left
  the worst figures as they were.
- The stock final report of the flow still reads its own extraction once for
  both corners, so its figures are not the flow's timing.
- The typical corner is not correlated, since the flow has no typical corner.

Re-running
----------

On a new layout, after ``make signoff`` or ``signoff run signoff/acr_chip.toml
--only timing`` has written its reports::

    make correlation THREADS=2
    make correlation-case THREADS=2

``CORRELATION_DB`` (default the final database), ``CORRELATION_SIGNOFF``
(default ``build/signoff/acr_chip``) and ``CORRELATION_DIR`` (default
``build/acr_chip/checks/correlation``) name another layout, sign-off run or
output folder. The table is written to ``correlation.rst`` in the output
folder. The figures above came from ``CORRELATION_FLAGS`` set to
``--flow-spef`` with the ECO stage's SPEF and the parasitics files of commit
a2877bc for the first table, and from the settings of this commit for the
second.
