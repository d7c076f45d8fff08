RTL check points left to random cycles
======================================

Sign-off's ``rtl`` check proves the final netlist equal to the RTL register
by register. A compare point that its SAT step can't settle is passed to 64
random runs of 20,000 cycles, and the check still passes with a note. The
release record gave 103 such points (arrival stamp bits of ``arr_capture``),
and a later run of the release build gave 49 (``pacc`` and ``s_acc`` of
``delay_calc``). This run finds out why, on the build of the frozen RTL
(commit 191ddaa) with its synthesized netlist and final layout unchanged.

What was run
------------

The rtl check ran twice on the same inputs, then the equiv check once::

    signoff run signoff/acr_chip.toml --only rtl --out build/so_rtl_seed -j 4
    signoff run signoff/acr_chip.toml --only rtl --out build/so_rtl_seed2 -j 4
    signoff run signoff/acr_chip.toml --only equiv --out build/so_equiv_seed -j 4

The project's own equivalence check ran with ``make THREADS=4
equivalence_synth``, which synthesized the design again first. That gave the
same netlist byte for byte (SHA-256 ``9862471f...``), so every run below
reads one netlist, and ``make THREADS=4 synth`` then counted its cells. The
miter that the rtl check hands to ABC (``rtl/abc.aig`` in each run folder) was
also run by hand through ABC, with the check's own command and with larger
conflict limits.

What was seen
-------------

The two rtl runs disagree, though their inputs are the same::

    so_rtl_seed:  not a full proof: 97 of 29401 compare points rest on 20000 random cycles
                  (u_core.u_arr_capture.desc_stamp[1], ... and 94 more)
    so_rtl_seed2: not a full proof: 67 of 29401 compare points rest on 20000 random cycles
                  (u_core.u_delay_calc.pacc[10], ... and 64 more)

.. list-table::
   :header-rows: 1

   * - Registers in ``points.txt``
     - First run
     - Second run
   * - ``u_delay_calc.pacc``
     - 44
     - 40 (bits 8 to 47)
   * - ``u_delay_calc.s_acc``
     - 29
     - 27 (bits 5 to 31)
   * - ``u_loop_engine.nco_load_freq``
     - 17
     - 0
   * - ``u_arr_capture.desc_stamp``
     - 4
     - 0
   * - ``u_reg_file.parity_last`` and ``reply_data``
     - 4
     - 0
   * - Total
     - 97
     - 67

In the first run ABC left ``abc.log`` and ``abc.cases`` empty and wrote no
``abc.rest.aig``, so it did not finish. The machine's load average was 26 on
15 cores at that time. In the second run it finished in two minutes. The same
ABC command, run by hand on the first run's miter, gives the second run's
figure, and every undecided call stops at the conflict limit::

    &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000
    CO =     6236  AND =     9592  Conf =  3000  MinVar =  2000  MinCalls =   200
    Undef calls     67  (100.00 %)   Ave conf =   3001.7   Time =    14.84 sec ( 99.95 %)

The release build's miter behaves alike (``Undef calls 49``, ``Ave conf =
3001.5``). A larger limit settles few of them and finds no difference. At
100,000 conflicts on the 67 points of this build ABC proves 4 in 18 minutes::

    Unsat calls      4  (  5.97 %)   Ave conf =  22961.5   Time =    10.46 sec (  0.99 %)
    Sat   calls      0  (  0.00 %)   Ave conf =      0.0   Time =     0.00 sec (  0.00 %)
    Undef calls     63  ( 94.03 %)   Ave conf = 100001.6   Time =  1048.32 sec ( 99.01 %)

At 1,000,000 conflicts it had not finished the release build's 49 points after
25 minutes.

Cause
-----

The points that stay open are the cones of the two multiply steps in
``delay_calc``. ``s_acc`` adds ``ts_work * m_work[7:0]`` (32 by 8 bits) each
cycle, and ``pacc`` subtracts ``b_freq * dt_byte`` (32 by 8 bits). The check
reads the RTL with Yosys, whose techmap builds a multiplier of its own, while
the netlist holds the one that synthesis built. The two structures share few
internal points, so SAT sweeping finds little to merge, and each output runs
into ABC's limit of 3,000 conflicts. The low bits (``s_acc[4:0]`` and
``pacc[7:1]``) are shallow enough to be proved.

The other points of the first run, the Gray-to-binary parity chains of
``desc_stamp`` and ``parity_last``, the saturated sum behind ``nco_load_freq``
and the reply multiplexer, are proved once ABC is given its time. They went
open only because ABC was stopped on a loaded machine. The release record's
103 stamp bits are most likely the same effect, but that run's log was not
kept.

Nothing in the flow causes it. Synthesis keeps every ``pacc`` and ``s_acc``
bit under its own name and polarity, nothing is retimed, and no constant is
dropped. Only ``pacc[0]`` is removed, which ``points.txt`` lists as only in the
RTL. It is unread, because in slot phase 1 the low byte of ``f_scaled`` is
zero, so bit 0 never lends a borrow and only holds its own value. It is not one
of the 67 points.

The proof is complete by another route. Sign-off's equiv check proves the
final netlist equal to the synthesized one at every register::

    8955 of 8955 registers' next states proved equal to the synthesised netlist

The project's own equivalence check proves the synthesized netlist equal to
the RTL at all 34 outputs and all 2,502 macro inputs, with registers not
paired by name and the test controls held at 0, in 13 s. Both products reach
the loop SRAM's write data through ``c_x`` and ``pend_base``, so they are
covered there.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Points on random cycles
   * - Release sign-off record
     - release
     - 103 (``arr_capture`` stamp bits)
   * - Later run with its output kept
     - release
     - 49 (``delay_calc``)
   * - ``so_rtl_seed``, ABC stopped
     - this build
     - 97
   * - ``so_rtl_seed2``, ABC finished
     - this build
     - 67 (``delay_calc``)

The synthesized netlist is unchanged. It holds 46,312 standard cells
(784,000.9 um2) and 46,395 cells in all (2,304,003.1 um2).

What was not done
-----------------

- The 67 points are not proved by sign-off's rtl check. A proof there needs a
  larger conflict limit or word-level reasoning in the checker, and the runs
  at 100,000 and 1,000,000 conflicts show that a larger limit alone is not
  enough.
- The time that ABC gets inside the check was not raised. A loaded machine
  turns points that the check can prove into random-cycle points and still
  passes. Run the rtl check on a quiet machine, or compare its count with 67.
- A synthesis run that leaves out the rewrites that are hardest to prove gave
  327 more cells and 3,678 um2 more area. It was not carried through layout,
  because the check's reference multiplier is its own and would still differ.
- The project's own equivalence check ran on the synthesized netlist only, not
  on the final one.
