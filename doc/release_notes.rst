.. ---------------------------------------------------------------------------
.. release_notes.rst : releases of the canceller macro
.. ---------------------------------------------------------------------------

======================================
PIMC Uplink PIM Canceller: Releases
======================================

1 Release 1.0
=============

Release 1.0 is the first hand-off of the ``pimc`` hard macro. It holds the
RTL, constraints and flow of commit e5d4ef3. The RTL is that of the freeze
(commit 2fbe6c8) with the registered FFT beat of commit 719fb78, and the
layout is the same, byte for byte, as that of runs 005 and 006.

1.1 What was run
----------------

The release run (run 007, record ``runs/007_release_1_0.rst``) cloned commit
e5d4ef3 into a clean folder beside the locked limits and ran, in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command rebuilt the design from synthesis to the merged GDS, ran
the project's own checks (Vt mix, floorplan, clock report, hand-off views
with the abstract and GDS notch checks, scan shift and the four-state reset
check on the RTL and the final netlist), ran the whole sign-off under its
release bars, timed the layout from the views alone and wrote the insertion
report. The sign-off ended SIGNOFF PASS (29 checks passed, the rest not applicable, nothing open), with its record check within 2% of the
figures of run 006 (``runs/signoff.csv``). The second command wrote every
hand-off view from the same build.

The table below gives the main figures of the release.

=====================================  ===============================
Figure                                 Release 1.0 (run 007)
=====================================  ===============================
Setup at SS, functional mode           +21.8 ps at 904.224 ps
Hold, worst corner (FF)                +18.0 ps
Clock slew at TT, skew                 22.4 ps, 18.9 ps
Static IR drop                         1.45% (10.2 mV), an estimate
Power (workload, TT)                   72.1 mW, an estimate
Vt mix by cell count                   SLVT 7.2%, RVT 64.3%
Placed cells                           100,907
Die area (L of 36,763 um2)             49,018 um2
Throughput, latency, freeze            9, 16 and 2 cycles
Mutants (all modules, control logic)   29 of 30, 20 of 20
=====================================  ===============================

1.2 What was not run
--------------------

* No silicon or chip-level timing: the views were timed alone, not in the
  chip. The TT timing model was written but not timed from the views.
* No LVS against transistor-level cell netlists: the kit has no LVS deck, so
  the sign-off traces the GDS's metal and vias to the cells' pins.
* No antenna check: the kit has no antenna rules.
* No dynamic IR drop or electromigration analysis.
* No ATPG: the scan chains are checked by a shift simulation only.

1.3 Known limits
----------------

* Power and IR drop rest on the SRAMs' typical-only views and the
  requirements' SRAM power estimates.
* The macro places about twice the requirements' estimate of 50,000 cells,
  at ``K`` = 6, the smallest value that the architecture accepts.
* The standalone SDC names one reference pin for each clock, chosen over
  the three corners, and fits only this layout (integration notes,
  Section 6.3).
* The timing models leave out the path exceptions that end on a clock
  (integration notes, Section 6.2).
* Three mutants stay known weaknesses of the testbench (test plan,
  Section 4).
