.. ---------------------------------------------------------------------------
.. 004_timing_closed.rst : pass on the frozen RTL that closes timing
.. ---------------------------------------------------------------------------

Run 004: timing closed on the frozen RTL
========================================

The RTL at commit 719fb78 (the frozen RTL with the FFT beat registered) was
taken from synthesis to GDS with the flow scripts of commit b30c8b9, unchanged,
at four threads, and judged by the whole sign-off.

1 Cause and fix
---------------

The first full pass (run 002) missed setup at SS by 38.3 ps, worst on
``s_fft_tvalid`` into the enable of the spectrum clock gate. The gate sits
near the root of the tree, about 270 ps ahead of the registers from whose
mean arrival the port budget counts, so no repair could close it. The
second pass on the RTL of commit b30c8b9 (run 003) then showed the next
port path of the same interface:

.. code-block:: text

   final: ss setup worst slack  -64.6 ps at gen_branch[1].u_spectrum.square_parts_q[29]/D

that is ``s_fft_tdata`` through the byte squarer into a register, inside
the 450 ps input budget. Two RTL changes removed both causes: the gate's
enable now comes from registers only (it opens in every cycle in which a
beat may arrive), and the beat is registered as it arrives and squared in
the next cycle. The beat results and the four-cycle schedule are unchanged,
and the bench matches the model in every run.

2 Results
---------

The flow's figures at each stage are below (SS for setup, the worse of SS
and FF for hold; cell area without taps, fill and macros).

==============  ========  ========  =========  ========  =====  ========  =======
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area um2  Cells
==============  ========  ========  =========  ========  =====  ========  =======
Synthesis                                                       12,420    91,129
Placement       +8.9      0         +10.7                       13,963    96,972
Clock tree      0.0       0         +15.0                       14,396    100,813
Detailed route  +2.7      0         +17.3      0         0      14,627    103,596
ECO and final   +2.7      0         +17.3      0         0      14,723    104,776
==============  ========  ========  =========  ========  =====  ========  =======

The sign-off's own timing, with parasitics that it extracts afresh, gave
setup +5.9 ps at SS and hold +17.2 ps (figures ``setup_slack_ns`` and
``hold_slack_ns``). The table below gives the project's own figures on the
final layout.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Outline                             221.40 um box, L core 36,050 um2
Utilization over the L              53.9% placed, 56.0% final
Utilization RX0 / RX1 (final)       57.4% / 54.6%
Vt mix (final, by cell count)       RVT 68.1%, LVT 31.5%, SLVT 0.4%
Flip-flops, gates, clock buffers    all RVT
clk insertion at SS (mean)          419.7 ps, skew 55.2 ps
clk insertion at FF (mean)          224.2 ps, skew 33.1 ps
Scan chains                         7 x 1,813 clk flops, 83 reg_clk flops
Scan shift simulation               passes on the final netlist
Four-state reset check              passes on the RTL and the final netlist
Static IR drop                      1.47% (10.3 mV), limit 2%
Power, workload, typical corner     71.6 mW, 40.7 mW of it in the SRAMs
==================================  ==========================================

Power and IR drop rest on the SRAMs' typical-only views and on the
specification's SRAM power estimates, so they are estimates.

3 Sign-off
----------

The whole sign-off passed 26 checks and failed one, the clock slew at the
typical corner:

.. code-block:: text

   fail slew/func/TT: 71.314 ps (at most 60), gen_branch[0].u_spectrum.u_sp.rdata[90]/CLK; 50 of 12774 pins over
   SIGNOFF FAIL pimc (not signed off): 26 passed; failed: clocks

The SRAM clock pins on register leaves slowed those leaves' edges. Run 005
gives each SRAM clock pin a buffer of its own and passes.
