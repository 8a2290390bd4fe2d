.. ---------------------------------------------------------------------------
.. 010_release_1_1.rst : release run of version 1.1
.. ---------------------------------------------------------------------------

Run 010: release 1.1
====================

Commit 9c6457b was cloned fresh into the project's folder, beside the
locked limits, with ``build/`` linked to an empty folder, and built, judged
under the release bars and written out as views in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command took 62 minutes (12 from synthesis to the merged GDS), and
``make views`` 1 minute more. Both ended with exit status 0. The final DEF
is byte for byte that of closure run 009 and of the adopted layout of run
008.

1 Changes since release 1.0
---------------------------

The RTL, the bench and the constraints are those of release 1.0; the bench
is now under the lock. The flow bars SLVT after the clock tree, adds the
leakage recovery stage on the routed design, and times the recovery and
final stages on the open extractor's parasitics (``runs/008_leakage.rst``).
``make signoff`` also runs the leakage report and the equivalence proof of
the final netlist, and ``make views`` delivers one SPEF for the three
corners.

2 Verdict
---------

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   PASS  goals        4 of 4 items passed

Nothing was open, which the release bars require. The record check found
each of the 17 figures of ``runs/signoff.csv`` (run 009) equal to its
recorded value. The goals read 9 (at most 9), 16 (at most 21), 2 (at most 8)
and 49018 (at most 49018). The mutant check caught 29 of 30 over all
modules and 20 of 20 in control logic; coverage was 1402 of 1402 lines and
633 of 634 branches.

The project's own checks passed in the same run: Vt mix at every stage, the
floorplan check, the clock report (every clock within 60 ps of skew), the
abstract and GDS notch checks, the leakage report, the equivalence proof of
the final netlist against the RTL (EQUIVALENT, exit 0, scan enable held at
0), the scan shift (8 chains, 7 x 1813 and 83) and the four-state reset
check on the RTL and on the final netlist.

3 Against release 1.0
---------------------

The figures of the sign-off, beside those of run 007:

=====================================  ===========  ===========
Figure                                 Run 007      Run 010
=====================================  ===========  ===========
Setup slack at SS, functional (ns)     0.021774     0.009886
Setup slack at SS, shift (ns)          7.550        7.467
Hold slack at FF (ns)                  0.017986     0.017882
Hold slack at SS (ns)                  0.0462       0.0524
Power, workload at TT (mW)             72.073       71.737
Leakage at TT, workload (mW)           0.886        0.803
Static IR drop                         1.45%        1.45%
Clock slew at TT (ps)                  22.4         22.4
Clock skew (ns)                        0.0189       0.0176
Cell area (um2)                        14,380.6     14,412.5
Placed cells                           100,907      101,123
Wire length (um)                       708,405      709,301
=====================================  ===========  ===========

The Vt-mix report of the released layout (``pimc_vt_mix.rpt``), which
measures the leakage as release 1.0's did:

.. code-block:: text

   flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
   RVT          84520   83.6%    12433.2   86.3%          9.72   39.2%        133.33   48.5%
   LVT          16456   16.3%     1964.6   13.6%         13.45   54.2%        131.64   47.9%
   SLVT           147    0.1%       14.7    0.1%          1.63    6.6%          9.83    3.6%
   total       101123  100.0%    14412.5  100.0%         24.80  100.0%        274.80  100.0%

   SLVT cells, at most 28%                               0.1%     met
   RVT cells, at least 30%                              83.6%     met
   flip-flops, clock gates and clock tree on RVT  13800/13800     met

The standard cells leak 274.8 uW at SS, against 730.6 uW in release 1.0
and a target of at most 511 uW. The six SRAMs add 773 uW by their typical
view, as before.

The timing from the views alone (``build/views_timing/views_timing.rpt``)
was within 0.4 ps of the sign-off in all twelve rows (two modes, three
corners, setup and hold), TT included.

4 Notes and checks not applicable
---------------------------------

Five checks read not applicable, each with the command's reason:

==========  ==================================================  ==========================================
Check       Reason                                              What is left out
==========  ==================================================  ==========================================
frozen      the configuration freezes nothing                   no part of the netlist is held unchanged
                                                                from a start database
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
covers that part. Release 1.0's record listed few of them.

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
rtl          not a full proof: 577 of 39,009 compare     Those points rest on 20,000 random cycles.
             points rest on 20,000 random cycles         The project's own proof (make
                                                         equivalence-final) proves the final netlist
                                                         equal to the RTL with scan_en at 0,
                                                         registers free: EQUIVALENT, exit 0.
lvs, drc     black boxes with no layout, taken as        The SRAMs' insides are not checked; the
             their LEF pins: fakeram_256x128,            kit ships no layout for them.
             fakeram_256x64
lvs          asap7 has no LVS deck: metal and vias       No device is extracted; the cells are the
             traced to the cells' pins                   kit's own layouts.
coverage     12 points in constant functions, or in      Those 12 points are not counted.
             code that constants switch off
electrical   neither Liberty nor the SDC limits fanout   Fanout is not judged.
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
drc          markers in 13 rules that stock blocks       Those rules are not judged.
             break too are not judged
mutants      survivor 10 (all)                           Proved equivalent (test plan, Section 4).
===========  ==========================================  ==========================================

5 Further DRC draws
-------------------

The sign-off's drc check runs the deck on a draw of the die's windows, 106
of 529 here, and ``--seed`` draws others. The check was run again on the
release layout with further seeds, each in a folder of its own and side by
side within the cores:

.. code-block:: text

   signoff run signoff/pimc.toml --only drc --seed N -j 4 --out build/signoff/drc_seed_N

They ran in the main checkout, whose final DEF is byte for byte that of run
010 and whose GDS was streamed from it by the same merge. ``make
drc-windows`` (``scripts/drc_windows.py``, commit 8896a86) maps each clip of
each run's ``drc/`` folder to its window and lists the union.

Seeds 2 to 23 and 31 were run, two to four at a time from 13:13 to 16:06, and
every draw passed (0 violations beyond the stock markers). At 15:36 the
build disk filled with the draws' window clips: seeds 16, 17, 22 and 32
stopped with errors and seeds 23 to 30 and 33 to 40 could not start. After
space was freed, seeds 16, 17, 22 and 23 were run again and passed; seeds
24 to 30 and 32 to 40 were not run again.

=========================  =====  =======  =======  ===  =====
Run                        drc    Clips    Windows  New  Union
=========================  =====  =======  =======  ===  =====
run 010 (default draw)     pass   106      106      106  106
seed 2                     pass   106      106      61   167
seed 3                     pass   106      106      42   209
seed 4                     pass   106      104      25   234
seed 5                     pass   106      106      24   258
seed 6                     pass   106      105      14   272
seed 7                     pass   106      106      11   283
seed 8                     pass   106      105      5    288
seed 9                     pass   106      105      9    297
seed 10                    pass   106      104      4    301
seed 11                    pass   106      105      6    307
seed 12                    pass   106      104      5    312
seed 13                    pass   106      105      1    313
seed 14                    pass   106      105      2    315
seed 15                    pass   106      105      0    315
seed 16                    pass   106      105      2    317
seed 17                    pass   106      105      1    318
seed 18                    pass   106      106      2    320
seed 19                    pass   106      106      3    323
seed 20                    pass   106      106      0    323
seed 21                    pass   106      105      1    324
seed 22                    pass   106      106      2    326
seed 23                    pass   106      105      0    326
seed 31                    pass   106      106      1    327
=========================  =====  =======  =======  ===  =====

Seventeen clips held only slivers of cells and were counted as drawing no
window. The 24 draws cover 327 of the 529 windows. The draws came back to
the same windows more and more (the last ten added 12), so further seeds
would not have covered the die in the time left. The 202 windows that no
draw reached are listed below by what they hold; none of them is counted
as clean.

===========================================  =======  ====================================================
What the window holds                        Windows  Windows (column, row from the southwest corner)
===========================================  =======  ====================================================
nothing: it lies in the notch                121      columns 12 to 22, rows 12 to 22
an SRAM, and fill or tap cells at most       38       (0,15) to (0,22), (1,14), (1,15), (1,17), (1,20) to
                                                      (1,22), (5,19), (5,20), (5,22), (6,7) to (6,9),
                                                      (6,21), (9,9), (10,8), (16,1), (17,0), (21,2),
                                                      (21,4), (21,6) to (21,8), (22,0) to (22,3), (22,5)
                                                      to (22,8)
fill and tap cells only                      14       (0,0), (0,1), (1,0) to (1,2), (11,21), (15,0),
                                                      (20,0), (20,2), (20,11), (21,11), (22,9) to (22,11)
logic cells                                  29       (0,8), (2,0), (2,22), (4,22), (5,7) to (5,9), (6,19),
                                                      (6,20), (6,22), (8,21), (8,22), (9,21), (9,22),
                                                      (10,20) to (10,22), (11,20), (11,22), (12,6), (16,2),
                                                      (16,3), (18,1), (18,2), (19,0) to (19,2), (21,9),
                                                      (21,10)
===========================================  =======  ====================================================

The notch is checked empty by the project's GDS notch check, which passed in
run 010. The other 81 undrawn windows lie along the die's edges and beside
the SRAMs; they stay unchecked by the deck.

6 Views
-------

``make views`` wrote the files below into ``build/views/``.

======================  ============  =============================================
File                    Size (bytes)  Contents
======================  ============  =============================================
``pimc.gds``            170,662,026   merged layout, notch empty
``pimc.lef``            62,654        abstract
``pimc.v``              49,126,318    final netlist with scan, every instance
``pimc_sim.v``          13,272,466    netlist without fill and tap cells
``pimc_ss.lib``         1,047,746     timing model at SS
``pimc_tt.lib``         1,041,555     timing model at TT
``pimc_ff.lib``         1,037,367     timing model at FF
``pimc.spef``           196,493,267   parasitics, one extraction for SS, TT and FF
``pimc_func.sdc``       7,881         standalone functional constraints
``pimc_shift.sdc``      5,040         standalone shift constraints
``pimc_vt_mix.rpt``     3,079         Vt-mix report with leakage
``pimc_views.sha256``   853           checksums of the views
======================  ============  =============================================

The SPEF is larger than release 1.0's (128 MB): it holds 3,041,318
coupling capacitances against 1,287,480 in the layout tool's extraction.

7 Not run or not checked
------------------------

Power and IR drop rest on typical-only SRAM views and estimates. The Liberty
models are timed only through the flat netlist of the views, not against
it. Attempt B of run 008 was not signed off. ``make ci`` on a clean clone of
commit f4dea2f with an empty HOME passed 11 steps, 0 failed; the later
commits change records and documents only. The 81 undrawn windows of
Section 5 that hold cells were not checked by the deck.
