trial-2: trial synthesis on the current DFE
===========================================

``trial-2`` repeats the trial synthesis of the cell list and area document on
commit d7cdb49, whose RTL is that of b8c7583: the stage-7 candidates are
completed, sliced and decoded ahead of the decision select, and the tap-3 term
joins in stage 6. It ran ``flow/area_trials.sh`` with ``JOBS=2`` into
``build/synth/trials`` and then ``flow/trial_timing.tcl`` on the netlists
``list_t12`` and ``list_noabc_t12`` with ``MARGIN=1.5``, at one thread each.
The trials before it (``trial-1`` in that document) ran on RTL no later than
0161652 and have no run record.

The seven syntheses took 9 minutes together, two at a time, each between 65
and 108 s. Yosys runs on one thread, so the script's ``NUM_CORES`` = 4 does not
reach it. The two timing runs took 26 and 22 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - ``trial-1`` cells
     - ``trial-1`` area (um2)
     - ``trial-2`` cells
     - ``trial-2`` area (um2)
   * - ``list_t12``, the planned size
     - 64,611
     - 600,771
     - 66,164
     - 618,038
   * - ``list_t16``
     - 71,729
     - 672,464
     - 75,163
     - 699,822
   * - ``list_t20``
     - 82,348
     - 764,593
     - 82,952
     - 774,276
   * - ``list_noabc_t12``
     - 76,100
     - 692,229
     - 78,718
     - 705,903
   * - ``full_t12``
     - 66,883
     - 436,673
     - 68,863
     - 449,556
   * - ``list_units_t12``
     - 70,119
     - 637,618
     - 71,986
     - 655,898
   * - ``full_units_t12``
     - 70,584
     - 455,554
     - 73,067
     - 468,820

Cells are without the six SRAMs. Yosys's own count for ``list_t12`` is 66,170
with them. The cell-list check passed on all five ``list`` netlists::

    == list_t12 (list_t12 FFE_TAPS=12)
    unit                        cells    flops  buffers     area_um2  macros
    (top)                       66164     5499     1580       618038       6
    PASS .../list_t12/1_2_yosys.v: 66170 instances, 99 cell types, all on the list

In the unit trial the DFE grew from 13,703 to 15,930 cells, and the trainer
lost 397 and the link 98. ``trial-1`` came before the frozen RTL and every
later fix, so the difference is not the three DFE commits alone. We did not
split it by commit.

Zero-wire setup slack at ss_100C_1v60::

    list_t12        after repair_design  worst slack max -0.254   tns max -0.543
                    after repair_timing  worst slack max 1.500    (43 buffers, 4 resized)
    list_noabc_t12  after repair_design  worst slack max 0.801
                    after repair_timing  worst slack max 1.894

``trial-1`` had -0.14 and 1.47 ns for ``list_t12``, and 1.38 and 1.91 ns for
``list_noabc_t12``. The worst ``list_t12`` endpoint after ``repair_design``
is ``u_dfe.prod_val[0][66]``.

What failed or was not checked
------------------------------

* ``flow/trial_timing.tcl`` stopped at once on the first try, because
  ``area_trials.sh`` writes only the SRAM Liberty copies to
  ``build/synth/trials/sram_views`` and the script also reads the LEF copies.
  We made them with the design configuration's own rule (``make -C
  $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/synth/trials`` with
  the three ``sram_views/*.lef`` files as targets) and ran it again.
* ``repair_timing`` on ``list_t12`` warned ten times that it could not buffer
  the nets of ``u_lms.pilot`` (``RSZ-0075 makeBufferedNet failed``). It
  reached the 1.5 ns margin all the same.
* The trials on ``eq_dfe`` and ``eq_ffe`` alone (``ABC_AREA`` = 0, the adder
  map onto ``fa_2`` and ``ha_2``) used scratch scripts and were not repeated.
* The full-library netlists are not checked against the list, by design.
