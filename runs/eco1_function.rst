ECO 1 bench, coverage and mutants
=================================

ECO 1 lets a ring access to the loop SRAM that has been refused once go
ahead of initialisations and holdover reads. This record holds the
functional checks of the patched RTL: the bench with its new case, the
same bench on the release RTL, coverage and mutants. The patches are those
of commit 9c08513 (``eco/``), applied by ``make eco-source`` to a copy of
the frozen sources.

What was run
------------

::

    make eco-source
    signoff run signoff/acr_chip_eco1.toml -j 4 --only lock,design,bench,coverage,mutants
    make eco-release-case

The new case is part of the ``holdover`` run. The flows are enabled again
just after an age tick, so that all 32 enter holdover three ticks later
with no base. At that tick 32 first arrivals come back to back, one sample
each, and a ``MEM_CMD`` read of loop word 31 reaches the core about 11 core
cycles after ``irq`` rises. ``MEM_RDATA_LO`` is read in the three frames
after the ``MEM_CMD`` write without polling, and the first frame that
returns the new word is printed as ``FIGURE ring_read_frames``. The bench
finds the tick from the ``irq`` pad alone and checks that the entry came
within a core cycle of the predicted one.

``make eco-release-case`` runs the ECO's bench on the release RTL twice:
with the model and bench patches, and with the assertion's patch added.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ECO RTL
     - Release RTL
   * - ``ring_read_frames`` (goal 1)
     - 1
     - 2, and the ``holdover`` run fails
   * - ``access_bound`` in ``reg_file``
     - holds in every run
     - fails in the ``holdover`` run at 739,094 ns
   * - Other bench runs
     - all 11 pass
     - all 11 pass
   * - Lines covered
     - 1,138 of 1,138 (release 1.0: 1,131)
     - not run
   * - Branches covered
     - 434 of 434 (release 1.0: 430)
     - not run
   * - Mutants caught, all (85% needed)
     - 26 of 30, 86.7%
     - not run
   * - Mutants caught, control logic (70% needed)
     - 18 of 20, 90%
     - not run

The release runs end with::

    FIGURE ring_read_frames 2
    holdover: ERROR MEM_RDATA read in the frame after the MEM_CMD write returned the previous word
    %Error: reg_file.sv:267: Assertion failed in acr_tb.dut.u_core.u_reg_file.access_bound: 'assert' failed.

All 12 runs took 14.7 s of simulation together on a loaded machine, within
the 40 s allowed.

Mutants
-------

The draw is that of release 1.0, because it follows each expression's own
text and the ECO adds one flop and two terms. The six survivors are the
release's 3, 20, 29, 31, 91 and 93, and the reasons in the run record
"Release sign-off run" (Surviving mutants) still hold, since the ECO does
not touch their logic. No mutant of the draw falls on ``ring_waited``, so
its logic was mutated by hand, one change at a time, and all 12 runs were
made on each.

.. list-table::
   :header-rows: 1

   * - Change in ``loop_engine``
     - Result
   * - ``ring_waited`` never set
     - caught by ``holdover`` (the release's behaviour)
   * - ``ring_waited`` always set
     - caught by 11 runs (no initialisation runs)
   * - ``ring_waited`` cleared only on a grant
     - caught by 11 runs (it is set in every p2 without a request)
   * - ``ring_waited`` cleared only when ``ring_req`` falls
     - survives, equal: ``ring_req`` falls in the cycle after a grant, so the flop is clear again before the next p2
   * - ``ring_waited`` set in every phase, not in p2 only
     - survives: the access then goes first at its first p2, an order that the ECO leaves free, and it ends sooner
   * - ``init_start`` not held back by ``ring_waited``
     - survives: at the specified clocks no initialisation is queued while a ring access waits
   * - ``hold_start`` not held back by ``ring_waited``
     - caught by ``holdover``

Initialisations come from a ``FLOW_EN`` write, a frame (at least 260 core
cycles) away from any ``MEM_CMD`` write. They finish within 33 slots of it
(32 for initialisations and base writes together, one for a job
write-back), and
an access ends within 146 core cycles of its own write, so an initialisation
and a waiting access never meet. The hold-back of ``init_start`` keeps the
bound at a core clock far slower than specified.

The access bound
----------------

With the clock phases of seed 2, the access of the new case is refused 34
times and clears busy in the 146th core cycle after its write. A copy of
the assertion with a bound of 145 fails there, so the case reaches the
bound. Seed 1, which sign-off uses, gives 144 cycles.

Synthesis of ``reg_file`` with and without the assertion gave the same
netlist and the same register record, while a flop added beside the
assertion shows in the record as removed. The equivalence check's reference
of ``reg_file`` is also the same. Yosys reads the assertion only when told to
ignore assertions: ``read_slang --ignore-assertions``, which sign-off uses,
reads it, and ``read_verilog -sv`` stops at a syntax error, so sign-off's
rtl check can read the ECO's RTL with ``read_slang`` alone.

Not checked
-----------

- The bound is asserted in the RTL runs, not proved.
- The netlist runs of the new case wait for the ECO's synthesized and final
  netlists.
- The model accepts the word before a queued job for 392 core cycles after
  the job is queued, counted from the cycle at which the bench hands it the
  event, which can be a frame away from the chip's own.
