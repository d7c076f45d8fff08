Pad switching
=============

The switching deck of the output pads (``make pad-switching``, the plan's
section "Simultaneous switching of the output pads") was run on release 1.3's
pad plan and on four candidate plans. Every run here is a quick judgement:
the fast corner only, at the stated lead inductance of 5.0 nH, with all 24
cases of each plan and every input and quiet output as a victim. The fast
corner has the fastest edges and the largest pad supply, so it gives the
largest bounce, while the push-out limit is applied there as well. The slow
and typical corners and the sweep above the stated inductance were not run,
so no plan has a complete case table yet.

Deck in brief
-------------

Each deck holds all 74 pads of a plan with the kit's netlists and models, the
ring's four rails as R and L segments between the pad sites and corners, a
5.0 nH and 0.13 ohm lead and bond wire on every pad, 100 nF of board
decoupling at every supply lead, 10 pF on every output, a 50 ohm board source
on every input and the core (1 nF, 62.8 mA, 0.2 ohm from each core supply
pad). Lead inductances couple to nothing. The budgets at the fast corner are
0.40 V for a quiet output held low, 0.80 V of droop for one held high, 0.66 V
of deviation at an input's ``p2c``, and a push-out of 3.18 ns (30 mA pads, no
stagger), 2.14 ns (16 mA, two groups) or 1.52 ns (16 mA, three groups).

Configurations judged
---------------------

Every plan keeps the requirements' table (74 pads, four each of VDD, VSS,
IOVDD and IOVSS, ``core_clk`` at the south side's site 0), and every signal
pad keeps its site. Only supply pads move.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 8 18 12

   * - Plan
     - Drive and groups
     - Supply pads (IOVDD, IOVSS per side)
     - Cases passed
     - Worst case
     - Result
   * - ``release13``
     - 30 mA, one group
     - N 1+1, E 1+1, S 2+2, W none
     - 14 of 24
     - ``play32_fall_low``, 1.136 V at ``ring_out`` (limit 0.40 V)
     - fails, four cases did not converge
   * - ``paired16_g2``
     - 16 mA, two groups (0, 0.39 ns)
     - N 2+2, E 2+2, S none, W none
     - 19 of 24
     - ``play32_fall_low``, 0.789 V at ``irq``
     - fails
   * - ``paired16_g3``
     - 16 mA, three groups (0, 0.38, 0.64 ns)
     - N 2+2, E 2+2, S none, W none
     - 20 of 24
     - ``play32_fall_low``, 0.730 V at ``irq``
     - fails, best
   * - ``split16_g3``
     - 16 mA, three groups (0, 0.38, 0.64 ns)
     - N 2+2, E 1+1, S 1+1, W none
     - 8 of 12 run
     - ``play32_fall_low``, 0.667 V at ``irq``
     - fails, falling cases only
   * - ``paired16_g4``
     - 16 mA, four groups (0, 0.38, 0.64, 0.89 ns)
     - N 2+2, E 2+2, S none, W none
     - 3 of 6 run
     - ``play32_fall_low``, 0.689 V at ``irq``
     - fails, falling cases with a low victim only

The offsets are those of the fast corner. For ``split16_g3`` only the 12
falling cases were run, and for ``paired16_g4`` only the six falling cases with
a quiet output or input held low, because the rising cases and those held high
passed in every candidate and did not decide between them.

The figures that decided each step:

- Release 1.3 fails every case in which 15 or 32 outputs fall with a quiet
  output held low: 0.69 to 0.72 V on the north and east quiet outputs and
  1.14 V on ``ring_out`` with all 32 falling. Its rising cases pass, with
  0.60 to 0.65 V of droop against 0.80 V. Four of its falling cases with the
  inputs high did not converge at any gmin of the ladder and count as failed.
- Two IO supply pairs on each playout side, 16 mA pads and two groups halve
  the 15-output glitch to 0.42 to 0.46 V. The worst quiet outputs are now
  ``irq`` and ``ring_out`` on the south side, which has no IO supply pad left,
  and ``play_clk[0]`` at the south-east corner.
- A third group brings the north side's falling cases to 0.39 to 0.40 V and
  the east side's to 0.43 to 0.44 V, still on the outputs nearest the south.
- Giving the south side back one IO supply pair, at the cost of one on the
  east, moves the east side's falling glitch to 0.44 to 0.45 V and the
  all-32 glitch on ``irq`` only from 0.73 to 0.67 V. The south side's quiet
  outputs follow the bounce of the whole IOVSS net, which four leads carry
  whatever side they sit on.
- A fourth group (a chain of three delay cells, 0.89 ns at the fast corner
  and 2.02 ns at the slow corner, which leaves 0.90 ns of push-out) brings the
  north side to 0.375 V, the east side to 0.41 to 0.42 V and the all-32 case to
  0.689 V. Each group adds less, because the groups' edges overlap more as
  the spread grows slower than the edges (about 1 ns at 16 mA).

Every plan passed every input victim by a wide margin: the largest ``p2c``
deviation was 0.022 V against 0.66 V, on ``arr_data[15]`` with all inputs high.
``core_clk``, ``arr_clk``, ``ring_clk``, ``core_rst_n``, ``scan_en`` and
``test_mode`` stayed within 0.001 V in the bad input's runs, whose summary
lists them. The earlier runs' tables name only the worst input of each case.
The largest push-out was 0.49 ns (release 1.3) and 0.39 ns with three groups,
within every budget. Quiet outputs held high drooped by at most 0.92 V
(release 1.3, ``irq`` with all 32 rising) and 0.57 V in ``paired16_g3``.

Release 1.3 against the best candidate
--------------------------------------

Generated by ``scripts/pad_switching.py``: ``runs/pad_switching_release13_fast.tsv``,
``runs/pad_switching_paired16_g2_fast.tsv``, ``runs/pad_switching_paired16_g3_fast.tsv``,
``runs/pad_switching_split16_g3_fast.tsv`` and ``runs/pad_switching_paired16_g4_fast.tsv``
are the case tables of the five runs (release 1.3's was written before the table got its title line). Their
``largest_nh`` column is empty where the case failed, because these runs
stopped at the stated inductance.

.. list-table:: Fast corner, 5.0 nH, worst victim of each case (V, or ns for push-out)
   :header-rows: 1

   * - Case
     - Release 1.3 glitch
     - ``paired16_g3`` glitch
     - Limit
     - ``paired16_g3`` push-out
   * - ``N15_fall_low_next``
     - 0.705
     - 0.403
     - 0.40
     - 0.166
   * - ``N15_fall_low_far``
     - 0.693
     - 0.393
     - 0.40
     - 0.160
   * - ``N15_rise_high_far``
     - 0.649
     - 0.351
     - 0.80
     - 0.198
   * - ``N15_fall_high_far``
     - did not converge
     - 0.070
     - 0.80
     - 0.191
   * - ``E15_fall_low_next``
     - 0.717
     - 0.428
     - 0.40
     - 0.172
   * - ``E15_fall_low_far``
     - 0.723
     - 0.441
     - 0.40
     - 0.171
   * - ``E15_rise_high_far``
     - 0.595
     - 0.321
     - 0.80
     - 0.185
   * - ``play32_fall_low``
     - 1.136
     - 0.730
     - 0.40
     - 0.358
   * - ``play32_rise_high``
     - 0.919
     - 0.567
     - 0.80
     - 0.373
   * - ``shift34_fall_high``
     - no quiet output
     - no quiet output
     -
     - 0.387

Largest passing inductance
--------------------------

The two cases of ``paired16_g3`` that missed the budget by most were run
again at the fast corner at 4, 3, 2 and 1 nH, each value as a run of its own
(``--sweep stated --stated-nh N --cases 'play32_fall_low|E15_fall_low_far'``).
The glitch does not scale with the inductance, as the plan expects:

.. list-table:: Worst quiet output held low, ``paired16_g3``, fast corner (V, limit 0.40)
   :header-rows: 1

   * - Case
     - 1 nH
     - 2 nH
     - 3 nH
     - 4 nH
     - 5 nH
   * - ``E15_fall_low_far`` (``play_clk[0]``)
     - 0.179
     - 0.259
     - 0.328
     - 0.388
     - 0.441
   * - ``play32_fall_low`` (``irq``)
     - 0.275
     - 0.423
     - 0.543
     - 0.643
     - 0.730

So the largest passing inductance is 4 nH for ``E15_fall_low_far`` and 1 nH
for ``play32_fall_low``, against the stated 5.0 nH. The other cases that
failed at 5.0 nH (``N15_fall_low_next`` at 0.403 V, ``E15_fall_low_next`` at
0.428 V) lie between these two and were not swept. The passing cases were not
run above 5.0 nH.

Convergence
-----------

The deck's settings are derived in the plan. In these runs a deck first ran
at 10 nS of gmin and then at 100 nS and 1 uS, each within 400 s. Falling edges
needed a larger gmin in 20 of their 48 runs, and the cases whose
falling edges start with all inputs high failed at every step in release 1.3:
at 10 nS the time step collapsed about 3.4 ns after the edge, and at 100 nS and
1 uS the operating point was not found. The same cases converged at 10 nS in
every candidate plan, whose bounce is smaller. Tying the diodes' operating
point from a 10 nS solution into a larger-gmin run with ``.nodeset`` ran out
of memory, and neither the default sparse solver nor trapezoidal integration
passed the point where the time step collapsed.

Slow corner
-----------

A start at the slow corner ran ``paired16_g3``'s all-32 and shift cases at
5.0 nH (``--corners slow --cases 'play32|shift34'``), to measure the push-out
where its limit is set. Every deck there ran past the 400 s limit at 10 nS of
gmin. The rising reference edge then finished at 100 nS (``play_clk[11]``
alone, 4.015 ns from its core-side ramp to the board, against the Liberty's
4.29 ns for the 16 mA pad with its internal edge), but the falling reference
and all five of the cases that had finished (both all-32 falling cases, the
all-32 rising cases and one shift case) failed at every step of the ladder:
the time step collapsed at 100 nS and the operating point was not found at
1 uS. The run was stopped there, after 16 minutes, with three shift cases
unfinished.

Bad input
---------

``make pad-switching-case`` ran the candidate plan with the north side's second
IO supply pair turned back into core pads (``tests/cases/pad_switching_one_pair``),
at 10 nH, on two north cases at the fast corner. It failed as it must, in
234 s at 8 threads (the whole make target 235 s):

.. code-block:: text

    N15_fall_low_far fast 10 nH: FAIL (glitch 0.633/0.400 V at play_clk[16], ...)
    below the stated inductance: N15_fall_low_far fast: largest passing none, misses its budget (glitch 0.633 V, ...)
    pad_switching_one_pair: failed, as it must

Its rising case passed at 0.53 V of droop against 0.80 V.

Run time
--------

A quick judgement of one plan, 24 cases and two reference edges at one corner
and one inductance, took 751 to 842 s at 8 threads (release 1.3: 842 s wall,
5,512 s of simulation). A deck takes 80 to 250 s, and a retried one up to
570 s. The three corners at the stated inductance alone come to about 45
minutes, and each step of the sweep adds up to that again, so the full run
takes several hours. It runs as ``make pad-switching`` outside ``make
signoff``, and the release run calls it as a target of its own.

Open items
----------

- No plan meets the budget at 5.0 nH. The all-32 falling case needs its quiet
  outputs' glitch at 0.40 V and reaches 0.67 to 0.73 V with the best plans,
  because four IOVSS leads carry the return of 32 falling edges. Four groups
  use up the stagger's room and gain 0.04 V. Only a lower lead inductance (a
  smaller package, or double bonds on the IOVSS pads, which the requirements'
  table does not allow today) or fewer outputs switching on one edge can close
  it.
- In these runs the typical corner was not run, and at the slow corner the
  decks did not converge. The kit's antenna diode models were then redefined
  in each deck without their breakdown branch, whose fit fails at 125 C (the
  plan's section Convergence), after which every slow deck of the release
  plan converged. The release plan's run at the three corners is in the
  record "Release 1.4", and again in the record "Release 1.5"
  (``runs/pad_switching_release15.tsv``). The candidates here were not run
  again.
- The sweep ran only below the stated inductance, and only for the two worst
  cases of the best candidate. Values below the first passing one are taken
  to pass.
- Four of release 1.3's cases did not converge and count as failed.
- Mutual inductance between leads is not modelled.
