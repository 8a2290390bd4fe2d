.. ---------------------------------------------------------------------------
.. 013_release_1_2.rst : release run of version 1.2
.. ---------------------------------------------------------------------------

Run 013: release 1.2
====================

Commit 91e8113 was cloned fresh into the project's folder, beside the
locked limits, with ``build/`` linked to an empty folder, and built, judged
under the release bars and written out as views in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The two commands took 53 minutes together (11 from synthesis to the merged
GDS, and about 1 for the views). Both ended with exit status 0. The final
DEF is byte for byte that of closure run 012 and of the main checkout on
which the further DRC draws ran. The merged GDS files differ only in the dates of their library
and structure headers.

1 Changes since release 1.1
---------------------------

The RTL and the constraints are those of releases 1.0 and 1.1. The layout
carries 100 clusters of spare cells, placed by a flow step after the first
global placement (specification, Section 13.4, and ``runs/012_spares.rst``).
The own checks count the spares, and ``make signoff`` also holds the final
layout to the floorplan and the spare plan. The saturate run of the bench
now lands a saturating update on the staging register of an outgoing
coefficient. Two document faults are mended (the register map's columns
and the numbering of the release notes).

2 Verdict
---------

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed

Nothing was open, which the release bars require. The record check found
each of the 17 figures of ``runs/signoff.csv`` (run 012) equal to its
recorded value. The goals read 9 (at most 9), 16 (at most 21), 2 (at most
8) and 49018 (at most 49018). The mutant check (default draw) caught 29 of 30 over all modules
and 20 of 20 in control logic; coverage was 1402 of 1402 lines and 633 of
634 branches.

The project's own checks passed in the same run: Vt mix at every stage, the
floorplan check of the placed and of the final layout (100 whole clusters,
1,400 spare cells, farthest logic cell 12.78 um from a cluster, every spare
at its planned place and ties), the clock report (every clock within 60 ps
of skew, 200 spare clock pins without a clock), the abstract and GDS notch
checks, the leakage report, the equivalence proof of the final netlist
against the RTL (EQUIVALENT, exit 0, scan enable held at 0, 813 compare
points, 200 spare flip-flops that form none), the scan shift (8 chains,
7 x 1813 and 83) and the four-state reset check on the RTL and on the
final netlist.

A run of the mutant check with seed 1 on the bench of this commit
(``signoff run signoff/pimc.toml --only mutants --seed 1``, in the main
checkout) caught 30 of 30 over all modules (2 more proved equivalent) and
19 of 20 in control logic. Mutant 12, bit 1 of the lower saturation value
in the staging landing of lane 0 of RX1, was caught by ``case=saturate``.
Mutant 90 survives, as the test plan lists.

3 Against release 1.1
---------------------

The figures of the sign-off, beside those of run 010:

=====================================  ===========  ===========
Figure                                 Run 010      Run 013
=====================================  ===========  ===========
Setup slack at SS, functional (ns)     0.009886     0.010334
Setup slack at SS, shift (ns)          7.467        7.478
Hold slack at FF (ns)                  0.017882     0.018020
Hold slack at SS (ns)                  0.0524       0.0471
Power, workload at TT (mW)             71.737       71.817
Leakage at TT, workload (mW)           0.803        0.810
Static IR drop                         1.45%        1.45%
Clock slew at TT (ps)                  22.4         22.7
Clock skew (ns)                        0.0176       0.0258
Cell area (um2)                        14,412.5     14,616.8
Placed cells                           101,123      103,074
Spare cells                            0            1,400
Wire length (um)                       709,301      720,096
=====================================  ===========  ===========

The Vt-mix report of the released layout (``pimc_vt_mix.rpt``):

.. code-block:: text

   flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
   RVT          87795   85.2%    12805.2   87.6%         10.02   32.4%        136.88   44.5%
   LVT          14280   13.9%     1704.5   11.7%         11.65   37.7%        113.99   37.1%
   SLVT           999    1.0%      107.2    0.7%          9.26   29.9%         56.44   18.4%
   total       103074  100.0%    14616.8  100.0%         30.92  100.0%        307.32  100.0%

   class            RVT     LVT    SLVT   cells   area um2   leak uW
   spare           1400       0       0    1400      177.9      0.16

   SLVT cells, at most 28%                               1.0%     met
   RVT cells, at least 30%                              85.2%     met
   flip-flops, clock gates and clock tree on RVT  13867/13867     met
   spare cells on RVT                               1400/1400     met

   The shares count every cell, spares included, as the sign-off does. Without the 1400
   spare cells they are RVT 85.0%, LVT 14.0%, SLVT 1.0% of 101674 cells.

The standard cells leak 307.3 uW at SS (the spares 1.71 uW of it), against
274.8 uW in release 1.1 and a target of at most 511 uW. The six SRAMs add
773 uW by their typical view, as before.

The timing from the views alone (``build/views_timing/views_timing.rpt``)
was within 3.6 ps of the sign-off in all twelve rows. The rows over 1 ps
are port paths, whose budgets count from a reference register: the views'
standalone SDC names one chosen over the three corners, and the sign-off
one for each corner alone (run 012, Section 7).

4 Notes and checks not applicable
---------------------------------

Five checks read not applicable, each with the command's reason:

==========  ==================================================  ==========================================
Check       Reason                                              What is left out
==========  ==================================================  ==========================================
frozen      the configuration freezes nothing                   no part of the netlist is held unchanged
                                                                from a start database; a metal-only change
                                                                will name one (integration notes, Section
                                                                7.2)
antenna     the kit has no antenna rules                        antenna effects on the routed wires
rebuilt     no [[rebuilt]] view is listed                       no committed view is compared with one
                                                                built anew
levels      no macro is a hardened block with a gds and no      the SRAMs are the kit's black boxes, with
            netlist                                             no run of their own
faults      no [[fault]] is listed for this run                 no planted fault shows that the checks
                                                                catch it; the project's own fail targets
                                                                stand in for its own checks
==========  ==================================================  ==========================================

The sign-off printed the notes below, each under its check. The table gives
what each leaves out and, where there is one, the project's own work that
covers that part.

===========  ==========================================  ==========================================
Check        Note (shortened)                            What it leaves out, and what covers it
===========  ==========================================  ==========================================
crossings    scan_en and scan_in[0] to scan_in[7] are    Paths along the scan chains are not
             taken as 0, so paths along the scan         searched for crossings. Each chain holds
             chains are not searched                     the flops of one clock (seven of clk, one
                                                         of reg_clk), and the scan shift simulation
                                                         of the final netlist flushes all eight.
crossings    mode shift only shifts scan chains, and     Crossings in shift mode are not searched,
             was not searched                            for the same reason.
crossings    an input that the SDC times against a       Such inputs are taken as synchronous; the
             clock is taken as synchronous unless a      integration notes give their budgets
             [[crossing]] names it                       (Section 4.3).
crossings    structure only: Gray coding, pulse widths   The protocol of the register crossing is
             and the data's stability are left to the    checked by the bench (regs and resets runs,
             bench                                       interface Section 5).
equiv, rtl   compared only with scan_en = 0; scan_out    Scan mode is not compared. The scan shift
             outputs not compared                        simulation of the final netlist covers the
                                                         chains; capture through scan is not checked.
rtl          not a full proof: 578 of 39,009 compare     Those points rest on 20,000 random cycles.
             points rest on 20,000 random cycles         The project's own proof (make
                                                         equivalence-final) proves the final netlist
                                                         equal to the RTL with scan_en at 0,
                                                         registers free: EQUIVALENT, exit 0.
lvs, drc     black boxes with no layout, taken as        The SRAMs' insides are not checked; the
             their LEF pins: fakeram_256x128,            kit ships no layout for them.
             fakeram_256x64
lvs          asap7 has no LVS deck: metal and vias       No device is extracted; the cells, spares
             traced to the cells' pins                   included, are the kit's own layouts.
coverage     12 points in constant functions, or in      Those 12 points are not counted.
             code that constants switch off
electrical   neither Liberty nor the SDC limits fanout   Fanout is not judged; the spare tie nets
                                                         drive 9 and 20 pins.
slack        paths that touch the SRAMs are estimates:   SRAM paths at SS and FF use the typical
             their timing views are typical only         view under the SDC's 10% derate.
corners      one set of RC rules serves the slow and     No RC corner; the SDC's 5% derate stands
             the fast corner                             in.
power        activity comes from a run without cell      Glitch power is left out.
             delays
power        the SRAMs' power is only what Liberty and   Power and IR drop are estimates.
             power.macro_mw state
ir           static, with ideal supplies over the M9     Dynamic drop and the chip grid's own
             pin shapes                                  resistance are left out.
constrained  timed by set_max_delay alone: reg_rst_n,    No port budget for those three inputs;
             rst_n, scan_en                              their bounds are in the integration notes
                                                         (Sections 4.4 and 5.2).
routing      nets with a non-default rule were held to   The clock nets' double spacing is not
             the LEF's spacing, not to that rule's       judged.
drc          the deck ran on 106 of the die's 529        The other windows; further draws are in
             windows; --seed draws others                Section 5.
drc          markers in 14 rules that stock blocks       Those rules are not judged.
             break too are not judged
mutants      survivor 10 (all)                           Proved equivalent (test plan, Section 4).
===========  ==========================================  ==========================================

5 Further DRC draws
-------------------

The sign-off's drc check runs the deck on a draw of the die's windows, 106
of 529 here, and ``--seed`` draws others. The check was run again on the
release layout with the seeds that release 1.1 drew (2 to 23 and 31), each
in a folder of its own, two at a time and three for a while, within the
cores while the closure and release runs went on (17:29 to 20:23):

.. code-block:: text

   make -j2 drc-seeds DRC_SEEDS="2 3 ... 23 31" DRC_CORES=4
   (each: signoff run signoff/pimc.toml --only drc --seed N -j 4 --out build/signoff/drc_seed_N)

They ran in the main checkout, whose final DEF is byte for byte that of
runs 012 and 013; its merged GDS differs from theirs only in header dates.
``make drc-windows`` maps each clip to its window and records each draw's
windows beside it; ``DRC_PRUNE=1`` then deleted the clips of each finished
draw, so the disk stayed under half full. Every draw passed (no violation
beyond the stock markers).

=========================  =====  =======  =======  ===  =====
Run                        drc    Clips    Windows  New  Union
=========================  =====  =======  =======  ===  =====
run 013 (default draw)     pass   106      106      106  106
seed 2                     pass   106      106      61   167
seed 3                     pass   106      106      42   209
seed 4                     pass   106      105      26   235
seed 5                     pass   106      106      25   260
seed 6                     pass   106      105      17   277
seed 7                     pass   106      106      12   289
seed 8                     pass   106      105      6    295
seed 9                     pass   106      105      11   306
seed 10                    pass   106      104      1    307
seed 11                    pass   106      105      6    313
seed 12                    pass   106      104      5    318
seed 13                    pass   106      105      0    318
seed 14                    pass   106      105      2    320
seed 15                    pass   106      105      0    320
seed 16                    pass   106      105      3    323
seed 17                    pass   106      105      2    325
seed 18                    pass   106      106      1    326
seed 19                    pass   106      106      1    327
seed 20                    pass   106      106      0    327
seed 21                    pass   106      105      1    328
seed 22                    pass   106      106      1    329
seed 23                    pass   106      105      0    329
seed 31                    pass   106      106      1    330
=========================  =====  =======  =======  ===  =====

Sixteen clips held only slivers of cells and were counted as drawing no
window. The 24 draws cover 330 of the 529 windows (327 in release 1.1). The
last twelve draws added 14 windows between them. The 199 windows that no
draw reached are listed below by what they hold; none of them is counted
as clean.

===========================================  =======  ====================================================
What the window holds                        Windows  Windows (column, row from the southwest corner)
===========================================  =======  ====================================================
nothing: it lies in the notch                121      columns 12 to 22, rows 12 to 22
an SRAM, and fill or tap cells at most       39       (0,15) to (0,22), (1,14), (1,15), (1,17), (1,20) to
                                                      (1,22), (5,19), (5,20), (5,22), (6,7) to (6,9),
                                                      (6,19) to (6,21), (9,9), (10,8), (17,0), (21,2),
                                                      (21,4), (21,6) to (21,8), (22,0) to (22,3), (22,5)
                                                      to (22,8)
fill and tap cells only                      6        (0,0), (1,0), (20,0), (20,11), (21,11), (22,11)
logic cells                                  33       (0,1), (0,8), (1,1), (1,2), (2,0), (2,22), (4,22),
                                                      (5,7) to (5,9), (6,6), (6,22), (8,21), (8,22),
                                                      (9,22), (10,20) to (10,22), (11,20) to (11,22),
                                                      (15,0), (16,1) to (16,3), (18,1), (18,2), (19,1),
                                                      (19,2), (21,9), (21,10), (22,9), (22,10)
===========================================  =======  ====================================================

The notch is checked empty by the project's GDS notch check, which passed in
run 013. The other 78 undrawn windows lie along the die's edges and beside
the SRAMs. 18 of the 33 undrawn windows with logic cells hold cells of a
spare cluster (16 clusters, such as c000 at the southwest corner), and the
spares turned some windows that held only fill in release 1.1 into windows
with logic cells (6 fill-only windows against 14). They stay unchecked by
the deck.

6 Views
-------

``make views`` wrote the files below into ``build/views/``.

======================  ============  =============================================
File                    Size (bytes)  Contents
======================  ============  =============================================
``pimc.gds``            172,147,162   merged layout, notch empty
``pimc.lef``            62,654        abstract
``pimc.v``              49,007,769    final netlist with scan, every instance
``pimc_sim.v``          13,467,643    netlist without fill and tap cells, spares
                                      included
``pimc_ss.lib``         1,046,460     timing model at SS
``pimc_tt.lib``         1,037,331     timing model at TT
``pimc_ff.lib``         1,031,729     timing model at FF
``pimc.spef``           199,344,744   parasitics, one extraction for SS, TT and FF
``pimc_func.sdc``       7,878         standalone functional constraints
``pimc_shift.sdc``      5,037         standalone shift constraints
``pimc_vt_mix.rpt``     4,015         Vt-mix report with leakage, spares apart
``pimc_views.sha256``   853           checksums of the views
======================  ============  =============================================

The abstract check and the GDS notch check passed on these views.

7 Not run or not checked
------------------------

Power and IR drop rest on typical-only SRAM views and estimates. The Liberty
models are timed only through the flat netlist of the views, not against
it. No metal-only change was made, so the frozen check and the procedure of
the integration notes (Section 7.2) are not exercised. The 78 undrawn windows of Section 5
that hold cells were not checked by the deck. ``make ci`` on a clean clone
of commit b9b9e22 with an empty HOME passed 12 steps, 0 failed (9 minutes
41 seconds at THREADS=4); the later commits change records and documents
only.
