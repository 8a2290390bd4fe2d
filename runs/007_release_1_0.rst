.. ---------------------------------------------------------------------------
.. 007_release_1_0.rst : release run of version 1.0
.. ---------------------------------------------------------------------------

Run 007: release 1.0
====================

Commit e5d4ef3 was cloned fresh into a folder beside the locked limits, with
``build/`` linked to an empty folder, and built, judged under the release
bars and written out as views in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The sign-off run took 50 minutes from synthesis to the insertion report, and
``make views`` 1 minute more. Both ended with exit status 0.

1 Changes since run 006
-----------------------

The RTL, constraints and flow are those of run 006. The bench has the checks
and the ``groups`` run that settle the survivors of three mutant draws (test
plan, Section 4), so the bench has ten runs, and the gate simulation 20
items. ``tools/mutant_proof.py`` and the documents were added. The workload
run is unchanged.

2 Verdict
---------

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   PASS  goals        4 of 4 items passed

Nothing was open, which the release bars require. The record check compared
the 17 figures of ``runs/signoff.csv`` (run 006) and found each equal to its
recorded value, for example setup slack 0.021774 ns, hold slack 0.017986 ns
and power 72.073 mW. The goals read 9 (at most 9), 16 (at most 21), 2 (at
most 8) and 49018 (at most 49018). The mutant check caught 29 of 30 over all
modules (the survivor, default 10, is proved equivalent in the test plan)
and 20 of 20 in control logic; coverage was 1402 of 1402 lines and 633 of
634 branches.

The project's own checks passed in the same run: Vt mix at every stage, the
floorplan check, the clock report (every clock within 60 ps of skew), the
abstract and GDS notch checks, the scan shift (8 chains, 7 x 1813 and 83) and
the four-state reset check on the RTL and on the final netlist.

3 Against run 006
-----------------

The DEF of the final stage is byte for byte that of run 006, so every figure
of the layout, timing, power and IR drop is equal. The merged GDS differs
from run 006's only in the dates that the GDS writer puts into each cell's
header; its 273 cells and the area of the shapes on every layer are equal.
Of the sign-off's figures only the bench's simulation time moved (1.25 s to
1.63 s), a run time of the simulator and not a figure of the design. The
timing from the views alone gave the same table as run 006 (Section 3 of its
record): setup at SS +22.5 ps from the views against +21.8 ps in the
sign-off, hold at FF 18.0 ps in both.

4 Views
-------

``make views`` wrote the files below into ``build/views/``.

======================  ============  =============================================
File                    Size (bytes)  Contents
======================  ============  =============================================
``pimc.gds``            170,110,332   merged layout, notch empty
``pimc.lef``            62,654        abstract
``pimc.v``              49,203,542    final netlist with scan, every instance
``pimc_sim.v``          13,263,388    netlist without fill and tap cells
``pimc_ss.lib``         1,049,811     timing model at SS
``pimc_tt.lib``         1,039,277     timing model at TT
``pimc_ff.lib``         1,036,458     timing model at FF
``pimc_ss.spef``        128,107,854   parasitics for SS
``pimc_tt.spef``        128,107,854   parasitics for TT
``pimc_ff.spef``        128,107,854   parasitics for FF
``pimc_func.sdc``       7,881         standalone functional constraints
``pimc_shift.sdc``      5,040         standalone shift constraints
``pimc_vt_mix.rpt``     3,079         Vt-mix report
``pimc_views.sha256``   1,014         checksums of the views
======================  ============  =============================================

The Vt-mix report of the released layout gives, by cell count:

.. code-block:: text

   flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
   RVT          64837   64.3%    10335.0   71.9%          8.12    8.5%        111.80   15.3%
   LVT          28789   28.5%     3221.9   22.4%         21.86   22.8%        212.10   29.0%
   SLVT          7281    7.2%      823.7    5.7%         65.91   68.7%        406.72   55.7%
   total       100907  100.0%    14380.6  100.0%         95.90  100.0%        730.62  100.0%

   SLVT cells, at most 28%                               7.2%     met
   RVT cells, at least 30%                              64.3%     met
   flip-flops, clock gates and clock tree on RVT  13800/13800     met

SLVT is 7.2% of the cells but 69% of the standard cells' leakage at TT (56%
at SS). The six SRAMs add 773 uW by their typical view, which is far more
than the standard cells.

5 Not run or not checked
------------------------

``make views`` starts by emptying ``build/views/``, so run after ``make
signoff`` it removed the report of the timing from the views; the table is
taken from the run's log. The TT timing model was not timed from the views.
Power and IR drop rest on typical-only SRAM views and estimates. The
leakage in the Vt-mix report is read without an activity file, and is about
15% below the sign-off's power analysis, which uses the workload's activity.
