.. ---------------------------------------------------------------------------
.. 005_final_pass.rst : frozen RTL with the closing flow, whole sign-off
.. ---------------------------------------------------------------------------

Run 005: frozen RTL with the closing flow
=========================================

The frozen RTL with the FFT beat registered (commit 719fb78) was laid out
with the flow of commit 28f27a7, which adds the closing steps of run 003
(synthesis for speed, setup repair with 10 ps of margin, a buffer for each
SRAM clock pin and a 40 ps sink slew aim), and judged by the whole sign-off
with ``--record``.

1 Cause and fix
---------------

Run 004 laid out the same RTL with the earlier flow and met setup (+5.9 ps)
and hold, but its sign-off failed the clock slew limit at the typical
corner:

.. code-block:: text

   fail slew/func/TT: 71.314 ps (at most 60), gen_branch[0].u_spectrum.u_sp.rdata[90]/CLK; 50 of 12774 pins over

The SRAM clock pins hung on register leaves loaded those leaves with the
macros' large clock pin capacitance, so the registers on them saw slow
edges. With a buffer of its own for each SRAM clock pin, fed from the net
above its leaf, and a 40 ps sink slew aim, the slowest clock pin at SS is
55.9 ps, which is 22.4 ps at the typical corner in run 003's sign-off.

2 Results
---------

The flow's figures at each stage are below (SS for setup, the worse of SS
and FF for hold; cell area without taps, fill and macros).

==============  ========  ========  =========  ========  =====  ========  =======
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area um2  Cells
==============  ========  ========  =========  ========  =====  ========  =======
Synthesis                                                       12,420    89,956
Placement       +11.2     0         +11.1                       13,887    94,662
Clock tree      +0.8      0         +14.5                       14,230    97,322
Detailed route  +22.9     0         +18.0      0         0      14,438    99,898
ECO and final   +22.5     0         +18.0      0         0      14,520    100,907
==============  ========  ========  =========  ========  =====  ========  =======

The table below gives the project's own figures on the final layout.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Outline                             221.40 um box, L core 36,050 um2
Utilization over the L              53.7% placed, 55.5% final
Utilization RX0 / RX1 (final)       55.2% / 55.8%
Vt mix (final, by cell count)       RVT 64.3%, LVT 28.5%, SLVT 7.2%
Flip-flops, gates, clock buffers    all RVT
clk insertion at SS (mean)          398.2 ps, skew 33.4 ps, slew 55.9 ps
clk insertion at FF (mean)          214.7 ps, skew 24.3 ps
Scan chains                         7 x 1,813 clk flops, 83 reg_clk flops
==================================  ==========================================

3 Sign-off
----------

The whole sign-off (63 minutes at three cores, recorded into
``runs/signoff.csv``) ended as below; every check that has something to judge
passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.021774 hold_slack_ns=0.017986 power_mw=72.073
   SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table below gives the sign-off's main figures.

=========================  ====================================
Figure                     Value
=========================  ====================================
Setup slack, SS            +21.8 ps
Hold slack, FF             +18.0 ps
Clock skew, port skew      18.9 ps, 10.9 ps
Clock slew, typical        22.4 ps (limit 60 ps)
Static IR drop             1.45% (10.2 mV, limit 2%)
Power, workload            72.1 mW, 40.7 mW in the SRAMs
Mutants caught             27 of 30, and 20 of 20 in control
Coverage                   100% of lines, 99.8% of branches
=========================  ====================================

The run was made in a checkout outside the project's usual folder, so its
lock check had no locked copy to compare and reads not applicable; the same
check passes in the project's own folder (CI's first step). Power and IR
drop rest on the SRAMs' typical-only views and the specification's SRAM
power estimates, so they are estimates. The scan shift simulation, the
four-state reset check, the floorplan, Vt-mix, clock-report and abstract
checks passed on this layout before the sign-off.
