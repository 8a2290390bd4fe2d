.. ---------------------------------------------------------------------------
.. 006_closure.rst : one whole make signoff from a clean checkout
.. ---------------------------------------------------------------------------

Run 006: closure in one run from a clean checkout
=================================================

Commit bd8a728 was cloned fresh into a folder beside the locked limits, with
``build/`` linked to an empty folder, and built and judged in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record

The run took 46 minutes: 7 minutes from synthesis to the merged GDS, 1
minute of views and own checks, 38 minutes of sign-off and 1 minute of
timing from the views and the insertion report. It ended SIGNOFF PASS, and
``runs/signoff.csv`` was rewritten with the same 17 figures as run 005.

1 Changes since run 005
-----------------------

The RTL, the constraints and every flow stage up to the final database are
those of run 005. The changes are:

* the locked limits now bound the freeze latency (at most 8 cycles) and the
  die area (at most 49,018 um2);
* the bench kills the two testable survivors of run 005's mutant draw (a
  last-cycle write of ``GROUP_FORCE`` during a window scan, and
  ``reg_rdata`` judged from a register reset until the first
  acknowledge);
* the GDS merge draws the die area as the L and drops the notch's
  placement-blockage marker, which lay over the notch;
* ``make signoff`` also writes the hand-off views (standalone SDC, models at
  SS, TT and FF, SPEF per corner), the Vt-mix report, the timing from the
  views alone and the insertion report, and runs the four-state check on
  the RTL as well as on the final netlist.

2 Verdict
---------

The last line of the sign-off and the checks that read not applicable, with
the command's reasons:

.. code-block:: text

   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The lock check passed (2 of 2 items), since the run was made in a folder
beside the locked limits; in run 005 it read not applicable. The goals
check passed its 4 items, among them the freeze latency (2 cycles) and the
die area (49,018 um2).

The project's own checks passed in the same run, before the sign-off:

.. code-block:: text

   limits: met (SLVT at most 28%, RVT at least 30%)
   check_floorplan: box 221.40 um, L core 36050 um2 ... pass
   clock_report: every clock within 60.0 ps of skew
   check_abstract: PASS
   check_gds_notch: PASS
   SCAN PASS: 8 chains, lengths 1813 1813 1813 1813 1813 1813 1813 83
   XCHECK PASS   (RTL)
   XCHECK PASS   (final netlist)

3 Timing
--------

The five worst setup paths of the functional mode at SS, from the
sign-off's timing report (path group ``clk``):

==========  ================  =================================================
Slack (ps)  Start             End
==========  ================  =================================================
21.8        ``s_fft_tvalid``  ``gen_branch[1].u_spectrum.total_low[191]``
21.9        ``s_fft_tvalid``  ``gen_branch[1].u_spectrum.total_low[48]``
24.3        ``s_fft_tvalid``  ``gen_branch[1].u_spectrum.total_high[30]``
24.7        ``s_fft_tvalid``  ``gen_branch[1].u_spectrum.total_high[11]``
25.4        ``s_fft_tvalid``  ``gen_branch[1].u_spectrum.total_high[2]``
==========  ================  =================================================

The five worst hold paths of the functional mode over all corners, all at
FF:

==========  ======  ==============================================  =========================================
Slack (ps)  Corner  Start                                           End
==========  ======  ==============================================  =========================================
18.0        FF      ``gen_branch[1].u_monitor.ckpt_offset[1]``      ``u_regs.cfg_coef_limit[23]``
18.0        FF      ``u_basis_power.power[6]``                      ``u_basis_power.power[11]``
18.3        FF      ``gen_branch[1].u_sum.part[59]``                ``gen_branch[1].u_sum.part[54]``
18.5        FF      ``u_basis_power.power[5]``                      ``u_basis_power.power[3]``
18.6        FF      ``u_basis_power.power[7]``                      ``u_basis_power.power[9]``
==========  ======  ==============================================  =========================================

The worst hold at SS is 46.2 ps (``s_fft_tlast`` to
``gen_branch[1].u_spectrum.scan_pending``), and at TT 28.8 ps
(``reg_wdata[8]`` to ``u_reg_cdc.held_write_data[8]``). The worst slacks of
the shift mode are:

======  ==========  ==========  =================================================
Corner  Setup (ps)  Hold (ps)   Worst setup path
======  ==========  ==========  =================================================
SS      7,550.1     46.2        ``reg_req`` to ``u_reg_cdc.held_write``
TT      7,683.9     28.8        ``s_tx_tvalid`` to ``u_slot.slot_index[14]``
FF      7,744.0     18.0        ``s_fft_tvalid`` to ``gen_branch[1].u_spectrum.total_low[191]``
======  ==========  ==========  =================================================

``make views-timing`` then timed the final layout from the delivered views
alone (simulation netlist, SPEF and standalone SDC, with the kit's Liberty),
one corner a session:

=====  ======  ======  ==========  =============  ==========
Mode   Corner  Check   Views (ps)  Sign-off (ps)  Difference
=====  ======  ======  ==========  =============  ==========
func   SS      setup   22.5        21.8           +0.7
func   SS      hold    45.6        46.2           -0.6
func   FF      setup   199.8       198.2          +1.6
func   FF      hold    18.0        18.0           0.0
shift  SS      setup   7,541.9     7,550.1        -8.2
shift  SS      hold    45.6        46.2           -0.6
shift  FF      setup   7,745.5     7,744.0        +1.5
shift  FF      hold    18.0        18.0           0.0
=====  ======  ======  ==========  =============  ==========

The standalone SDC names one reference pin for each clock, chosen with the
three corners loaded together, where the sign-off chooses one in each
corner's session. That moves the port budgets by a few picoseconds, most
(-8.2 ps) on the shift mode's ``reg_clk`` input path at SS, which has 7.5 ns
to spare. The views' worst setup path at SS ends at
``gen_branch[0].u_monitor.square_parts_q[30]`` (22.5 ps), which the sign-off
times at slightly more than its own worst, the FFT port path above.

4 Against run 005
-----------------

The flow repeats exactly at eight threads: the DEF of every stage from
placement to the final layout is byte for byte that of run 005, so every
layout, timing, power and IR figure is unchanged. The table gives the
figures of the two runs.

==================================  ==============  ==============  =========================================
Figure                              Run 005         Run 006         Cause of a change
==================================  ==============  ==============  =========================================
Setup at SS (ps)                    +21.8           +21.8
Hold, worst corner (ps)             +18.0           +18.0
Clock slew at TT (ps)               22.4            22.4
Clock skew (ps)                     18.9            18.9
IR drop                             1.45%           1.45%
Power (mW)                          72.07           72.07
Placed cells                        100,907         100,907
Wire length (um)                    708,405         708,405
Mutants, all modules                27 of 30 (90%)  29 of 30 (97%)  two survivors killed by the new bench
                                                                    checks; the third proved equivalent
Mutants, control logic              20 of 20        20 of 20
Bench runs (bench items)            13              13              checks added to existing runs only
RTL simulation (s)                  1.83            1.25            run times of the simulator, not a figure
                                                                    of the design
lock                                N/A             PASS            run beside the locked limits
GDS                                 die area a box  die area the L  merge change, Section 1; DRC and LVS pass
Checks passed                       27              28              lock
==================================  ==============  ==============  =========================================

5 Not run or not checked
------------------------

The views' timing is compared with the sign-off only at SS and FF; the TT
model was written but not timed alone. Power and IR drop rest on the SRAMs'
typical-only views and the specification's SRAM power estimates. The
mutant draw of the sign-off is its default one; the survivors of that draw
and of two more (seeds 2 and 1) are settled or listed as known weaknesses in
the test plan, Section 4, with a bench that changed after this run (it adds
the ``groups`` run), so this run's mutant figure is that of the earlier
bench.
