repeat-1: global placement and the process environment
=====================================================

The hand-off views are committed, and sign-off's ``rebuilt`` check compares
them with the views that the run has just built. That only works if a clean
clone builds the same layout as the run that wrote the views. ``clean-6``
(``make signoff`` from a clone of c8ac2cf) and ``clean-7`` (the same from
2661cae, which adds only the area record) were started to confirm
``clean-5`` and its committed ECO views (``c5r``). Their synthesis and
floorplan databases were equal to ``clean-5``'s byte for byte, but the
placed databases were not, so both runs would have failed ``rebuilt``. Both
were stopped in global routing.

Where it starts
---------------

The first database that differs is ``3_3_place_gp.odb``. The stage's log
differs from the first conjugate-gradient iteration of the initial
placement on, with every input file equal:

::

   clean-5  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00121185 HPWL: 1516007860
   clean-6  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00146092 HPWL: 1516007860
   clean-7  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00114120 HPWL: 1516007860

The buffer removal and port buffering that run in the same step before the
placer were repeated alone in four OpenROAD sessions from two paths, and
gave the same netlist every time, so the placer itself is the source.

What it follows
---------------

We ran ``do-3_3_place_gp`` on one copy of ``clean-6``'s ``3_2_place_iop.odb``
and read the first residual. Each row is one or more runs started side by
side.

.. list-table::
   :header-rows: 1

   * - checkout
     - extra variable
     - address randomization
     - threads
     - first residual
   * - ``/work/main``, two runs
     - none
     - on
     - 1
     - 0.00155912 and 0.00147507
   * - ``/work/main``, two runs
     - none
     - off
     - 1
     - equal (second 0.00009276)
   * - ``/work/main``, two runs
     - none
     - on and off
     - 6
     - 0.00200215 in all four
   * - ``/work/clean-6``
     - none
     - off
     - 6
     - 0.00151437
   * - ``/work/clean-6`` (two variants) and ``/work/clean-9``
     - ``A=1``
     - off
     - 6
     - 0.00163292 in all three
   * - ``/work/clean-9``, three runs 7 s apart
     - ``A=1``
     - off
     - 6
     - 0.00163292 in all three
   * - ``/work/clean-9``
     - ``A=2``
     - off
     - 6
     - 0.00163292
   * - ``/work/clean-9``
     - a 27-character name
     - off
     - 6
     - 0.00143607
   * - ``/work/clean-9``
     - none
     - off
     - 6
     - 0.00146092 (``clean-6``'s)
   * - ``/work/main``
     - ``A=1``
     - off
     - 6
     - 0.00121185 (``clean-5``'s)

So the result does not follow the clock, the variant's name or the value of
a variable. It follows the length of the environment and of the checkout's
path, and address randomization with one thread. That is the signature of a
result that depends on the heap layout of the process, and a clone that
differs from the last in any of these gets another placement.

Fix
---

Every ORFS step now runs under ``env -i`` with a fixed set of variables,
``setarch -R`` (no address randomization) and the checkout reached through
``/tmp/bluetail-eq-<hash>/repo``, whose length is the same for every clone
(``Makefile``, ``FLOW_ENV`` and ``HERE``, commit bf674da). The sign-off
command runs as it is. Two clones at ``/work/clean-9`` and
``/work/release-b``, the second started with a 60-character variable added,
then gave the same residuals:

::

   clean-9    [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00139690 HPWL: 1516007860
   release-b  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00139690 HPWL: 1516007860
   clean-9    [InitialPlace]  Iter: 2 conjugate gradient residual: 0.00012372 HPWL: 1107515796
   release-b  [InitialPlace]  Iter: 2 conjugate gradient residual: 0.00012372 HPWL: 1107515796

These two runs were stopped after the initial placement. The whole flow was
then run twice from clean clones of bf674da at paths of different length
(``clean-8`` and ``clean-8b``), and the databases of the two were compared
stage by stage (``close-5``).

What it leaves open
-------------------

The fixed layout holds only for this OpenROAD build, this machine's tool
paths and the fixed variable set. A new tool build, or a placer that reads
another variable, can move the placement again, and the committed views must
then be written again from a whole run.
