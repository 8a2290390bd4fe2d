.. ---------------------------------------------------------------------------
.. 017_release_1_3.rst : release run of version 1.3
.. ---------------------------------------------------------------------------

Run 017: release 1.3
====================

Commit 2a7a648 was cloned fresh into the project's folder, beside the
locked limits (which showed no difference from the committed ones), with
``build/`` linked to an empty folder, and built, judged under the release
bars and written out as views in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command took 106 minutes (6,333 s) and the second 48 s; both
ended with exit status 0. The first rebuilt release 1.2's base from
synthesis to the merged GDS (15 minutes), ran the project's own checks and
the whole sign-off on it, showed the base digest check failing on a moved
DEF, applied the patch of ``eco/patch.tsv`` and ran the own checks and the
whole sign-off on the patched layout. The second wrote every hand-off view
from the patched layout.

The final DEFs have these SHA-256 digests:

==========================================  ================================================================
DEF                                         SHA-256
==========================================  ================================================================
base, ``build/flow/final/pimc.def``         1af6549ab85ab16c211ed1f7f3c4a17e9ae97c0f598ea963e2eebf9526cfb317
patched, ``build/flow/patch/pimc.def``      4dfee1a7540b47ed18dbf275793fb8ff9a0da3c68190f5c600c841f96b844892
==========================================  ================================================================

The base's is that of ``eco/base.sha256``, of run 013 (release 1.2) and of
run 014. The patched DEF's is that of closure run 014, on whose patched
layout the further DRC draws ran (Section 5).

Two earlier release runs of 1.3 did not finish and left no figure: run 015
stopped with its tools when the disk filled, and run 016 stopped when the
machine's session ended during the base's sign-off. A first start of run 017
was lost with the machine, which was replaced while it ran, and left no
figure; the run recorded here is its start anew under the same number.

1 Changes since release 1.2
---------------------------

``BR_STATUS`` bit 6 of each branch is "residual saturated", sticky and
write 1 to clear (specification, Section 8.5), made in metal alone from 20
spare cells on release 1.2's base layers. The RTL, bench and scripts of
release 1.2 stay as they were; the RTL, model and bench of release 1.3 are
the patches in ``eco/``. The change, its patch table, routing, masks and
paths are recorded in ``runs/014_eco.rst``; this run repeats every figure
of that record.

2 Verdict
---------

The base, release 1.2 (``signoff/pimc.toml``, ``--out build/signoff/full``):

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  lock         2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed

The change, release 1.3 (``signoff/pimc_patch.toml``, ``--out
build/signoff/patch``):

.. code-block:: text

   SIGNOFF PASS pimc_patch: 30 passed; not applicable: antenna, rebuilt, levels, faults
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  lock         1 of 1 items passed
   PASS  frozen       14 of 14 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed

Nothing was open in either run, which the release bars require. The record
check of each found every one of its 17 figures of ``runs/signoff.csv``
equal to the recorded value (run 014 for both). The goals read 9 (at most
9), 16 (at most 21), 2 (at most 8) and 49018 (at most 49018) in both. The
change's lock check ran one item (0 of 1 locked files missing or changed);
the base's ran a second as well, on the locked limits files of its name.

The frozen check held the patched layout to the base's final database:

=================  =====  ===================================================
Item or figure     Value  Note
=================  =====  ===================================================
base_layers        0      changes
placement          0      changes
ports, pins        0      changes each
pin_order          0      changes
outline            0      changes
clock_tree         0      changes beyond the 2 that ``frozen.except`` allows,
                          the two new flip-flops as sinks
M8, M9             0      changes each
V7, V8, V9, Pad    0      changes each
listed             0      ``frozen.except`` names that match no change
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      51
=================  =====  ===================================================

The change's bench passed 15 of 15 items (11 runs); coverage was 100% of
lines and 99.84% of branches; the mutant check (default draw) caught 29 of
30 over all modules and 20 of 20 in control logic, with survivor 10 as in
release 1.2.

The project's own checks passed in the same run on both layouts. On the
patched one: the Vt mix at every stage; the floorplan check with the patch
table (68 pins, 20 spares used; 100 whole clusters; farthest logic cell
12.78 um from a cluster; chain 4 of 1,815 flip-flops with the 2 used
spares; 198 spare flip-flops unused and kept out of the chains); the clock
report (12,699 ``clk`` sinks, 38.2 ps of skew at SS and 18.8 ps at FF,
within 60; 198 tied spare flip-flops not counted, 2 used ones counted); the
abstract and GDS notch checks; the leakage report; the equivalence of the
patched netlist with the patched RTL (EQUIVALENT, exit 0, 813 compare
points, registers free, scan enable held at 0; 2 used spare flip-flops with
a compare point, 198 unused ones that nothing reads); the scan shift (8
chains: 1813, 1813, 1813, 1813, 1815, 1813, 1813, 83); the four-state reset
check on the patched RTL and on the patched netlist; the insertion report
and its fail cases. The base digest check passed before the patch, and its
fail case (a die-area coordinate moved in a copy of the DEF) failed, as it
must.

3 Against release 1.2
---------------------

The figures of the change's sign-off, beside those of release 1.2 as the
base's sign-off in this run gave them; they equal run 013's in every figure
that run 013's record gives:

=====================================  ===================  ===================
Figure                                 Release 1.2          Release 1.3
=====================================  ===================  ===================
Setup slack at SS, functional (ps)     +10.3                +10.3
Setup slack at SS, shift (ps)          +7,478.2             +7,478.2
Hold slack at FF (ps)                  +18.0                +18.0
Hold slack at SS (ps)                  +47.1                +47.1
Setup slack at TT, functional (ps)     +133.1               +134.3
Power, workload at TT (mW)             71.817               71.821
Leakage at TT, workload (mW)           0.810                0.810
Static IR drop                         1.45% (10.2 mV)      1.45% (10.2 mV)
Clock slew at TT (ps)                  22.7                 22.7
Clock skew (ps)                        25.8                 25.8
Placed cells                           103,074              103,074
Cell area (um2)                        14,616.8             14,616.8
Registers                              12,774               12,776
Timed endpoints                        65,158               65,168
Wire length (um)                       720,096              720,665
Vias                                   1,123,502            1,123,829
Synthesized cells (``files.synth``)    89,956               90,659
DRC stock markers (not judged)         53,802               53,804
Spare cells used, left                 0, 1,400             20, 1,380
Scan chain 4                           1,813                1,815
=====================================  ===================  ===================

The change cost 569 um of wire, 327 vias and 4 uW of workload power. The
TT setup slack and the two more stock markers move with the new wiring;
no path of the SS and FF limits moved. The synthesized netlist of the
patched RTL, which ``equiv`` compares, has 703 more cells than release
1.2's; the layout does not use it (run 014, Section 5).

Every path through the new nets, from the patch stage's timing
(``build/flow/patch/patch_paths.tsv``), has the slack of run 014: at least
+52.6 ps of setup at SS (``eco_read_data_next_6`` into
``host_read_data[6]``) and +40.0 ps of hold at FF (``eco_saturated_n_0``
into the scan input of ``trip_count[4]``). The five worst setup paths at SS
and hold paths at FF are those of release 1.2 (run 014, Section 6).

The Vt-mix report of the released layout (``pimc_vt_mix.rpt``):

.. code-block:: text

   flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
   RVT          87795   85.2%    12805.2   87.6%         10.02   32.4%        136.89   44.5%
   LVT          14280   13.9%     1704.5   11.7%         11.65   37.7%        113.99   37.1%
   SLVT           999    1.0%      107.2    0.7%          9.25   29.9%         56.42   18.4%
   total       103074  100.0%    14616.8  100.0%         30.92  100.0%        307.30  100.0%

   class            RVT     LVT    SLVT   cells   area um2   leak uW
   spare           1400       0       0    1400      177.9      0.16

   SLVT cells, at most 28%                               1.0%     met
   RVT cells, at least 30%                              85.2%     met
   flip-flops, clock gates and clock tree on RVT  13867/13867     met
   spare cells on RVT                               1400/1400     met

The standard cells leak 307.3 uW at SS (release 1.2: 307.32 uW), against a
target of at most 511 uW. The report's title names "the final layout"; it
reads the patched DEF, as its header line says. It counts the 20 used
spares in the spare class, not as flip-flops and logic.

The timing from the views alone (``build/views_timing/views_timing.rpt``,
against ``build/signoff/patch/report.json``, same DEF) was within 3.6 ps of
the sign-off in all twelve rows, as in release 1.2:

=====  ======  ======  ==========  =============
Mode   Corner  Check   Views (ps)  Sign-off (ps)
=====  ======  ======  ==========  =============
func   SS      setup   10.0        10.3
func   SS      hold    50.4        47.1
func   TT      setup   135.4       134.3
func   TT      hold    30.4        31.4
func   FF      setup   193.6       192.9
func   FF      hold    18.0        18.0
shift  SS      setup   7,481.8     7,478.2
shift  SS      hold    50.4        47.1
shift  TT      setup   7,643.6     7,642.7
shift  TT      hold    30.4        31.4
shift  FF      setup   7,730.0     7,729.4
shift  FF      hold    18.0        18.0
=====  ======  ======  ==========  =============

The rows over 1 ps are port paths, whose budgets count from a reference
register chosen over the three corners in the standalone SDC and for each
corner alone in the sign-off (integration notes, Section 6.4).

4 Notes and checks not applicable
---------------------------------

Four checks of the change's sign-off read not applicable, and the base's
also frozen, each with the command's reason:

==========  ==================================================  ==========================================
Check       Reason                                              What is left out
==========  ==================================================  ==========================================
frozen      the configuration freezes nothing (base only)       release 1.2's own sign-off holds nothing
                                                                unchanged; the change's sign-off holds
                                                                the patched layout to it
antenna     the kit has no antenna rules                        antenna effects on the routed wires; the
                                                                patch stage's own antenna check found none
rebuilt     no [[rebuilt]] view is listed                       no committed view is compared with one
                                                                built anew
levels      no macro is a hardened block with a gds and no      the SRAMs are the kit's black boxes, with
            netlist                                             no run of their own
faults      no [[fault]] is listed for this run                 no planted fault shows that the checks
                                                                catch it; the project's own fail targets
                                                                stand in for its own checks
==========  ==================================================  ==========================================

Both sign-offs printed the notes below, each under its check, with the
frozen note only in the change's. The table gives what each leaves out and,
where there is one, the project's own work that covers that part.

===========  ==========================================  ==========================================
Check        Note (shortened)                            What it leaves out, and what covers it
===========  ==========================================  ==========================================
frozen       clock_tree: frozen.except allows 2          The two new flip-flops join the clock
             changes                                     tree as sinks on two existing leaves;
                                                         nothing else of the tree may change. The
                                                         clock report counts them and passed.
crossings    scan_en and scan_in[0] to scan_in[7] are    Paths along the scan chains are not
             taken as 0, so paths along the scan         searched for crossings. Each chain holds
             chains are not searched                     the flops of one clock (seven of clk, one
                                                         of reg_clk, the two new ones in a clk
                                                         chain), and the scan shift simulation of
                                                         the patched netlist flushes all eight.
crossings    mode shift only shifts scan chains, and     Crossings in shift mode are not searched,
             was not searched                            for the same reason.
crossings    an input that the SDC times against a       Such inputs are taken as synchronous; the
             clock is taken as synchronous unless a      integration notes give their budgets
             [[crossing]] names it                       (Section 4.3).
crossings    structure only: Gray coding, pulse widths   The protocol of the register crossing is
             and the data's stability are left to the    checked by the bench (regs, resets and
             bench                                       sticky runs, interface Section 5).
equiv, rtl   compared only with scan_en = 0; scan_out    Scan mode is not compared. The scan shift
             outputs not compared                        simulation of the patched netlist covers
                                                         the chains; capture through scan is not
                                                         checked.
rtl          not a full proof: 578 of 39,015 compare     Those points rest on 20,000 random cycles
             points rest on 20,000 random cycles         (39,009 in the base). The project's own
                                                         proof (make equivalence-final) proves the
                                                         patched netlist equal to the patched RTL
                                                         with scan_en at 0, registers free:
                                                         EQUIVALENT, exit 0.
lvs, drc     black boxes with no layout, taken as        The SRAMs' insides are not checked; the
             their LEF pins: fakeram_256x128,            kit ships no layout for them.
             fakeram_256x64
lvs          asap7 has no LVS deck: metal and vias       No device is extracted; the cells, spares
             traced to the cells' pins                   included, are the kit's own layouts.
coverage     12 points in constant functions, or in      Those 12 points are not counted.
             code that constants switch off
electrical   neither Liberty nor the SDC limits fanout   Fanout is not judged; the spare tie nets
                                                         drive up to 20 pins.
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
drc          the deck ran on 106 of the die's 529        The other windows; the further draws of
             windows; --seed draws others                run 014 on the same patched DEF are in
                                                         Section 5.
drc          markers in 14 rules that stock blocks       Those rules are not judged (53,804 markers
             break too are not judged                    on the patched layout, 53,802 on the base).
mutants      survivor 10 (all)                           Proved equivalent (test plan, Section 4).
===========  ==========================================  ==========================================

5 Further DRC draws
-------------------

No further draw was made in this run. The DRC check with the seeds of
release 1.2 (2 to 23 and 31) ran on the patched layout of run 014, whose DEF
is byte for byte this run's patched DEF; every draw passed, and with the
release draw they cover 330 of the 529 windows (``runs/014_eco.rst``,
Section 9). Of the 59 windows through which the touched nets run, 56 were
drawn; (5,7) to (5,9) were not. This run's own draw, the default one,
passed on both layouts.

6 Views
-------

``make views`` wrote the files below into ``build/views/``, from the
patched layout (``build/flow/patch/``).

======================  ============  ============  =============================================
File                    Size (bytes)  Release 1.2   Contents
======================  ============  ============  =============================================
``pimc.gds``            172,186,770   172,147,162   merged layout, notch empty
``pimc.lef``            62,654        62,654        abstract
``pimc.v``              49,008,835    49,007,769    patched netlist with scan, every instance
``pimc_sim.v``          13,468,709    13,467,643    netlist without fill and tap cells, spares
                                                    included
``pimc_ss.lib``         1,046,369     1,046,460     timing model at SS
``pimc_tt.lib``         1,037,410     1,037,331     timing model at TT
``pimc_ff.lib``         1,031,786     1,031,729     timing model at FF
``pimc.spef``           199,439,707   199,344,744   parasitics, one extraction for SS, TT and FF
``pimc_func.sdc``       7,878         7,878         standalone functional constraints
``pimc_shift.sdc``      5,037         5,037         standalone shift constraints
``pimc_vt_mix.rpt``     4,015         4,015         Vt-mix report with leakage, spares apart
``pimc_views.sha256``   853           853           checksums of the views
======================  ============  ============  =============================================

The abstract has release 1.2's size, as the pins and the blockages did not
change. The abstract check and the GDS notch check passed
on these views.

7 Not run or not checked
------------------------

* No further DRC draw was made on this run's layout (Section 5); the three
  undrawn windows with wiring of the change stay unchecked by the deck.
* Power and IR drop rest on typical-only SRAM views and estimates. The
  Liberty models are timed only through the flat netlist of the views, not
  against it.
* No mutant of the draws examined lands in the new flag's logic; mutants
  planted there by hand were each caught by the bench (run 014, Section 11).
* ``make ci`` on a clean clone of commit 2a7a648 with an empty HOME passed
  15 steps, 0 failed (781 s at THREADS=4), on the machine of this run, while
  the run went on. The commits after 2a7a648 change records and documents
  only; ``make ci`` was run again on the commit that lands them (closing
  note).
