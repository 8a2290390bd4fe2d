.. ---------------------------------------------------------------------------
.. 008_leakage.rst : hot-leakage recovery on the released layout
.. ---------------------------------------------------------------------------

Run 008: hot-leakage recovery
=============================

Release 1.0 met the Vt-mix limits with room to spare and spent that room on
leakage: 730.6 uW of standard-cell leakage at SS (0.63 V, 100 C), measured
by its Vt-mix report. The target is at most 511 uW, 30% below. The layout
that run 008 ends with leaks 274.8 uW at SS (62% below) and 24.8 uW at TT,
measured the same way, with setup and hold met in both modes. The RTL, the
bench and the constraints are those of release 1.0. The locked bench was
copied from the lock first; the copy changed no file.

1 Baseline
----------

``make leakage-report`` (``flow/cell_slack.tcl``,
``scripts/leakage_report.py``) reports the leakage of each cell by
threshold voltage, unit and cell class, and bins the cells by their worst
setup slack at SS in each mode, the least slack at any of their pins. The
baseline below is the final layout of run 007, with its Vt-mix leakage table
and the sign-off's own SS parasitics of run 007.

The leakage at SS by cell class:

======================  =======  =======  ========  ========
Class                   Cells    RVT uW   LVT uW    SLVT uW
======================  =======  =======  ========  ========
flip-flops              12,774   49.30    0         0
clock tree and gates    1,026    4.28     0         0
logic                   75,462   47.25    191.79    362.35
hold buffers            5,739    7.37     0.08      1.49
other buffers           5,906    3.60     20.23     42.89
total                   100,907  111.80   212.10    406.72
======================  =======  =======  ========  ========

The lanes hold 38% of it (277.7 uW), the monitor 13.4%, the spectrum 13.0%,
the basis generator 10.0% and the selector 8.3%. The cells binned by their
worst setup slack in the functional mode at SS:

==========  ===========  ===========  ===========
Slack (ps)  RVT n / uW   LVT n / uW   SLVT n / uW
==========  ===========  ===========  ===========
under 10    0 / 0        0 / 0        0 / 0
10 to 25    15 / 0.04    5 / 0.05     17 / 2.52
25 to 50    928 / 2.51   1,071 / 8.14 407 / 23.15
50 to 100   5,970 / 15.1 9,229 / 67.4 3,212 / 178.4
over 100    57,816 / 94  18,484 / 136 3,645 / 202.6
==========  ===========  ===========  ===========

In the shift mode every cell has over 100 ps (the shift clock has 10 ns), so
no swap is held back by it. The report bears out three points:

* 94% of the SLVT leakage (381 uW) sits in cells with over 50 ps of slack,
  and only 17 SLVT cells have under 25 ps.
* SLVT came in at the global-route repair. The stage Vt-mix reports of run
  007 count 263 SLVT cells after the clock tree and 7,282 after routing,
  where the flow freed SLVT "as the Vt mix has room to spare". That repair
  started from -27.9 ps.
* LVT leaks 212 uW, and 27,713 of its 28,789 cells have over 50 ps. The
  flow never moved a cell from LVT to RVT.

2 Changes
---------

Each change follows from the report.

* A recovery stage, ``flow/recover.tcl``, runs on the routed database after
  the ECO round and saves its own database. Each pass moves every SLVT or
  LVT cell whose slack is above the pass's margin (150, 100, 70, 50, 35 and
  25 ps) one flavour slower, times again, and moves back the cells of that
  pass on, beside or loading the paths that fell under 10 ps, until none
  does. Both modes are timed at once, at SS for setup and at SS and FF for
  hold, and the hold of every scene is printed after each pass. Cells and
  pins keep their shapes, so no wire changes; fill is placed again to
  follow the implants.
* SLVT stays barred at the global-route repair and in the ECO round.
* The recovery and final stages time on an extraction by the open extractor
  (``flow/extract.tcl``, OpenROAD's, with the kit's rules and the kit's via
  resistances on the cut layers), in place of the layout tool's own. On the
  layout of attempt A the layout tool's extraction read the worst port path
  12.0 ps, where the sign-off read 1.7 ps; the open extractor's SPEF gives
  1.58 ps in the flow's own session. The final SPEF and the views come from
  it too.

3 Attempts
----------

Each attempt was judged by its leakage and the flow's slack, and the first
and last by a partial sign-off run (``--only
slack,electrical,power,corners,parasitics``, each with its own folder).

==========================  ==========  =========  =========  ==========
Figure                      Release 1.0 Attempt A  Attempt B  Adopted (C)
==========================  ==========  =========  =========  ==========
SS leakage, uW              730.6       445.1      281.0      274.8
  RVT / LVT / SLVT, uW      112/212/407 133/97/215 132/139/10 133/132/10
TT leakage, uW              95.9        54.6       25.5       24.8
SLVT / LVT cells            7,281 /     3,891 /    152 /      147 /
                            28,789      12,752     17,502     16,456
Standard cells              100,907     100,907    101,123    101,123
Flow setup at SS, ps        +22.5       +10.0      +10.1      +10.2
Flow hold at FF, ps         +18.0       +17.9      +17.9      +17.9
Sign-off setup at SS, ps    +21.8       +1.7       not run    +9.9
Sign-off hold, ps           +18.0       +17.9      not run    +17.9
Sign-off power, mW          72.07       71.82      not run    71.74
==========================  ==========  =========  =========  ==========

Attempt A added the recovery stage to the flow of release 1.0. It met the
target, but it spent slack that only the layout tool's extraction saw: the
sign-off's worst path was a port path at +1.7 ps. Attempt B barred SLVT at
the global-route repair and the ECO round. The repair closed on RVT and LVT
alone (+15.6 ps after repair at global route, against +16.7 ps with SLVT,
and +19.0 ps after detailed routing), and the recovery then started from
409.0 uW in place of 730.6 uW. Attempt B was an exploratory build at six
threads. The adopted layout (C) is attempt B at the project's eight threads,
with the recovery and final stages timed on the open extractor's SPEF. Its
TNS is 0 at every stage.

The recovery of the adopted layout, pass by pass (``recover.log``):

=========  ======  =========  =========  ==========  ========  ========
Margin ps  Moved   Moved back Leakage uW Setup SS ps Hold SS   Hold FF
=========  ======  =========  =========  ==========  ========  ========
start      0       0          409.0      +21.7       +52.5     +18.0
150        4,587   57         375.2      +15.4       +52.5     +17.9
100        7,004   2,737      333.1      +10.1       +52.5     +17.9
70         4,907   6,384      301.2      +10.2       +52.5     +17.9
50         2,320   9,386      284.4      +10.2       +52.5     +17.9
35         1,025   11,974     277.8      +10.2       +52.5     +17.9
25         464     13,271     274.8      +10.2       +52.5     +17.9
=========  ======  =========  =========  ==========  ========  ========

The shift mode kept over 7.4 ns of setup slack and the same hold slack
throughout.

4 After
-------

The adopted layout, binned as the baseline (functional mode at SS, the
open extractor's SPEF):

==========  =============  =============  ===========
Slack (ps)  RVT n / uW     LVT n / uW     SLVT n / uW
==========  =============  =============  ===========
under 10    0 / 0          0 / 0          0 / 0
10 to 25    6,155 / 12.0   3,794 / 31.5   92 / 6.24
25 to 50    12,782 / 22.5  6,803 / 53.9   52 / 3.39
50 to 100   17,356 / 27.6  5,147 / 40.4   3 / 0.20
over 100    48,119 / 71.2  712 / 5.85     0 / 0
==========  =============  =============  ===========

What is left is bound by slack. Of the 131.6 uW of LVT, 85.4 uW is in cells
under 50 ps, and the flip-flops, which stay RVT, leak 49.3 uW. The 5,859 LVT
cells over 50 ps stay because each pass moves back every cell that it moved
on or beside a path that failed, so some that could go stay.

5 Weighed and not taken
-----------------------

* A clock tree of lower insertion delay. The tree is 398 ps deep at SS in
  seven levels, and the 5% derate costs each path a tenth of the unshared
  part. On the two worst reg-to-reg paths of attempt A the unshared part was
  about 100 ps (CRPR credit 36.3 ps) and 265 ps (13.2 ps), about 10 and
  27 ps. One level less would give back some 5 ps on such paths. The target
  was met by 236 uW without it, and a new tree would move every clock, skew
  and hold figure of the release, so it was not built.
* Sizing up in a cell's own flavour. After the recovery 147 SLVT cells
  (9.8 uW) are left, all under 100 ps; a larger RVT or LVT cell would need
  new placement and routing for under 10 uW.
* SLVT at placement and at the clock tree stays, since the recovery takes
  it back: 209 SLVT cells reach the ECO round, 147 leave the recovery.

6 Not run, and weaknesses
-------------------------

Attempt B was not signed off. The recovery is greedy: a pass that breaks a
path moves back every cell it moved on, beside or loading that path, so
cells that could stay slower go back, and a pass takes up to nine rounds;
the stage takes about nine minutes on eight threads. The margins were set
once from the report and not tuned. ``make ci`` on a clean clone of commit
d6699f0 with an empty HOME passed 11 steps, 0 failed, in 9 minutes 27
seconds.

The picture of the final layout of run 009 is ``runs/009_route.png``, and
its wire-density map ``runs/009_congestion.png``.

7 Closure run 009
-----------------

Commit d6699f0 was cloned fresh into the project's folder, beside the
locked limits, with ``build/`` linked to an empty folder, and built and
judged in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record

It took 59 minutes and ended SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable (record:
17 figures were written to ``runs/signoff.csv``). The lock check passed 3
items, the locked bench among them. Every own check of ``make signoff``
passed in the same run, the new equivalence proof of the final netlist
included (EQUIVALENT, exit 0). Its final DEF is byte for byte that of the
adopted layout above. The figures of ``runs/signoff.csv`` that moved:

==================  ==========  =========  ==========================================
Figure              Run 006     Run 009    Why
==================  ==========  =========  ==========================================
setup_slack_ns      0.021774    0.009886   the recovery spends slack down to 10 ps
hold_slack_ns       0.017986    0.017882   slower cells load the hold path's nets a
                                           little differently (-0.1 ps)
power_mw            72.073      71.737     leakage at TT with the workload's activity
                                           falls from 0.886 to 0.803 mW
cell_area_um2       14,380.6    14,412.5   the global-route repair in RVT and LVT
                                           adds 216 cells (+0.2%)
wire_length_um      708,405     709,301    the same repair routes differently (+0.1%)
==================  ==========  =========  ==========================================

The other 12 figures are unchanged. The sign-off's leakage at TT
(``leakage_power_mw``, 0.803 mW) holds the SRAMs' 773.4 uW by their typical
view and the standard cells at the workload's activity.

The five worst setup paths of the functional mode at SS, and the five worst
hold paths at FF, from the sign-off's reports:

======================================================  =============================================  ========
Start                                                   End                                            Slack ps
======================================================  =============================================  ========
s_fft_tvalid (port)                                     gen_branch[1].u_spectrum.total_low[64]         +9.9
u_basis_gen.at_phase[8]                                 u_basis_gen.product_high[75]                   +10.2
gen_branch[1].gen_lane[3].u_lane.operand_factor[6]      gen_branch[1].gen_lane[3].u_lane.product_sum   +10.3
gen_branch[0].gen_lane[3].u_lane.estimate_active        gen_branch[0].u_sum.part[31]                   +10.5
u_basis_power.average[2]                                gen_branch[1].u_nlms.update_shift[20]          +10.6
u_basis_power.power[6]                                  u_basis_power.power[11] (hold)                 +17.9
gen_branch[1].u_monitor.compare_parity                  gen_branch[0].u_monitor.ckpt_offset[3] (hold)  +18.2
u_basis_power.power[5]                                  u_basis_power.power[3] (hold)                  +18.4
u_basis_power.power[7]                                  u_basis_power.power[9] (hold)                  +18.5
gen_branch[0].u_spectrum.u_sp.rdata[3]                  gen_branch[0].u_spectrum.u_sp.rdata[65] (hold) +19.1
======================================================  =============================================  ========

The shift mode's worst setup is +7,466.9 ps at SS and its worst hold
+17.9 ps at FF. The timing from the views alone (``make views-timing``) is
now within 0.4 ps of the sign-off in all twelve rows, where release 1.0's
differed by up to 8.2 ps on a shift-mode port path: both read the open
extractor's parasitics.

The checks of the recovery stage were seen to fail once each, on a copy of
the flow run on the ECO database of this layout: a hold floor of 100 ps
stopped it (``hold at ss under 100.0 ps``), and an SDC with a 5 ps slew
limit stopped it on the slew and capacitance check.
