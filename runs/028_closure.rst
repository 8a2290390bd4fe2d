.. ---------------------------------------------------------------------------
.. 028_closure.rst : closure of release 2.3
.. ---------------------------------------------------------------------------

Run 028: closure of release 2.3
===============================

Run 028 laid out and signed off the RTL of release 2.3, in which a
``CKPT_INTERVAL`` write no longer holds the sample stream. The layout was
built in the project's own build folder at eight threads
(``THREADS=8 make final``, commit e2badf5), and the sign-off ran on it with

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--record

at commit 54ad359, which adds the two testbench tests of the new rule and
changes no RTL, constraint or flow file. A sign-off of the layout checks
alone (every check but the lock, design, bench, coverage, mutants, gatesim,
rebuilt and record) had run on the same DEF before the tests were in, and
passed all of them, the goals check aside, which needs the bench's figures.

1 Cause and change
------------------

Release 2.2 held ``s_rx_tready`` and ``s_tx_tready`` low for 17 cycles
after a ``CKPT_INTERVAL`` write (2 for the same value) while the new
interval was divided into the sample index. The core clock is nine times
the sample rate, so every slot lost there was lost for good. Each monitor
now keeps the interval in use and its count while the division runs beside
them, adds the slots that start meanwhile, and replaces both at the end of
``C + 20``. The stream ports are release 2.1's again. Each monitor gains a
16-bit register for the interval being divided and a 2-bit count of slot
starts, and the hold and its wiring are gone.

2 Result
--------

The flow met timing at its own final report:

.. code-block:: text

   final: ss setup worst slack     10.1 ps at u_basis_power.average[59]$_SDFF_PP0_/D
   final: ff hold  worst slack     16.6 ps at u_reg_cdc.u_request_sync.stage2$_DFF_P_/SI

The sign-off passed and wrote its 17 figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=78415 cell_area_um2=13187 wire_length_um=6.3991e+05 power_mw=60.137
            setup_slack_ns=0.009807 hold_slack_ns=0.016584

Every own check of ``make signoff`` passed:

.. code-block:: text

   check_gate_reset: PASS, 205 clock gates enabled whenever u_rst_sync.stage2$_DFF_P_ holds the reset, 1 excepted
   clock_report: every clock within 60.0 ps of skew and 60.0 ps of slew at its sinks
   check_abstract_match: PASS, size, outline, every pin, strap and obstruction as in the table
   equivalence: EQUIVALENT, 1305 compare points
   SCAN PASS: 8 chains, lengths 1639 1639 1639 1639 1639 1639 1637 87
   XCHECK PASS (RTL and final netlist)
   views_timing: 12 of 12 rows compared with the sign-off run
   insertion_compare: PASS, the mean clk insertion is within 10 ps at every corner
   base-digest-fails: digest_moved failed, as it must

The insertion check passed with 0.3 ps to spare at SS:

.. code-block:: text

   corner    reference        now     change    limit    sinks  result
   ff            204.7      205.8       +1.1     10.0    11477  met
   ss            377.6      367.9       -9.7     10.0    11477  met

The final DEF's digest is
e68f2df65fc6a12f8204987d4cb2f54a53b8fb50ed5d781f48f45d13ac63ab29, now in
``eco/base.sha256``. The table sets the run beside release 2.2 (run 027).

=================================  ===================  ===================
Figure                             Release 2.2          Run 028
=================================  ===================  ===================
Power, workload at TT              60.889 mW            60.137 mW
Macro power                        40.670 mW            40.676 mW
Setup at SS, func and shift        +10.0, +7,411.2 ps   +9.8, +7,459.4 ps
Hold at FF and SS                  +17.8, +51.9 ps      +16.6, +47.6 ps
Mean clk insertion, SS and FF      368.9, 206.8 ps      367.9, 205.8 ps
Mean reg_clk insertion, SS and FF  108.2, 58.4 ps       115.1, 62.4 ps
Clock slew at SS, skew at SS       56.0, 30.3 ps        56.4, 31.7 ps
Clock slew at TT (sign-off)        25.4 ps              39.5 ps
Static IR drop, VDD                1.19% (8.3 mV)       1.20% (8.4 mV)
Standard-cell leakage at SS        268.1 uW             283.1 uW
Vt mix by cell count               SLVT 0.2%, RVT 82.7% SLVT 0.8%, RVT 83.4%
Synthesized, placed cells          80,259, 94,985       78,415, 92,489
Hold buffers added                 7,944                5,721
Cell area, utilization of the L    13,447 um2, 62.3%    13,187 um2, 61.5%
Wire length                        642,111 um           639,910 um
Mutants (all, control logic)       28 of 30, 19 of 20   28 of 30, 19 of 20
=================================  ===================  ===================

The synthesized netlist has 1,844 cells fewer than release 2.2's, more
than the removed hold accounts for. The difference was not traced unit by
unit, because release 2.2's synthesis reports were not at hand in this
build folder. The power fell by 0.75 mW, in the lanes (9.587 mW against
10.003) and the clock tree (4.653 mW against 5.190). The leakage rose by
15 uW, with 746 SLVT cells against 160. The ``reg_clk`` tree keeps three
levels, 6.9 ps later at SS than in release 2.2; no target bounds it. The
sign-off's slew at TT rose to 39.5 ps at a spectrum register, under the
60 ps limit.

3 Not run
---------

* The sign-off's drc check drew its own 89 windows; further seeds are in
  the release record.
* The insertion margin at SS, 0.3 ps, was not widened: the check passes,
  and the release run builds the same tree.
