.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=======================================
PIMC Uplink PIM Canceller: Plan Review
=======================================

1 Result
========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, working concrete cases through it. A second
reading of the plan and the requirements added cases P1 to P6. Every fault is
fixed in the specification and the model. The table below gives each case,
its severity, the fix and the test or run that covers it. Runs are those of
the test plan.

2 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Skid buffers accept the next receive beat as soon as they have room, so
       in a sustained stream a beat waits 8 to 17 cycles for its slot and the
       latency reaches 23 to 32 cycles.
     - serious
     - Receive and transmit beats accepted together by one registered ready,
       only when a slot can start. Latency is a constant 16 cycles.
     - ``workload`` (``FIGURE latency_cycles``), ``stalls``
   * - R2
     - A change of the active set reshuffles lanes through the live bank, and
       an in-flight update computed for the old candidate lands on the new one.
     - serious
     - Kept candidates keep their lanes. Entering coefficients are staged
       before one switch sample. Outgoing ones take their last update in the
       staging register and are written back after it.
     - ``swap``, model tests at K = 6 and 12
   * - R3
     - Restore takes the newest checkpoint, which a slow divergence has already
       reached. An empty ring restores unknown words, and a freeze during a
       checkpoint write restores a half-written entry.
     - serious
     - A checkpoint is good only when complete and followed by a clean monitor
       window. A freeze abandons a partial checkpoint. Entry 0 is written as
       zeros at reset.
     - ``restore``
   * - R4
     - Spectrum read-modify-writes are not atomic. A host baseline write and a
       power update to one word overwrite each other, and the window scan
       races the next window's subcarriers.
     - serious
     - One spectrum controller performs every read-modify-write whole.
       ``s_fft_tready`` stays low from the window-ending beat to the end of
       the scan.
     - ``spectrum``
   * - R5
     - Registers behind clock gates whose enable is low or unknown in reset
       never see an edge, so the synchronous reset misses them.
     - serious
     - The synchronized reset is ORed into every gate enable. Ring pointers
       and valid bits are on ungated clocks.
     - four-state reset simulation, gate-level runs from random starts
   * - R6
     - The kit's SRAM models OR each write into the old word and start
       unknown, so clearing leaves unknowns and the delay line wrap stores two
       samples ORed.
     - serious
     - The project's own models of both macros, in which a write replaces the
       word.
     - ``delay`` (``D`` = 512 past the wrap)
   * - R7
     - The update basis ``b(n)`` has left the bank or moved by the time
       ``e(n)`` exists.
     - minor
     - Update basis register in every lane.
     - bit-exact comparison in every run
   * - R8
     - Gating the update registers on odd samples stops the update, which runs
       in a later slot.
     - minor
     - Update gate enabled from the update pipeline's own valid bits.
     - gate-level runs of the bench
   * - R9
     - A write acknowledged just before ``rst_n`` alone is performed again,
       because the host still holds ``reg_req``.
     - minor
     - The front end withdraws its crossing request on the acknowledge, and the
       ``clk``-side acknowledge level has no reset and clears itself.
     - ``resets``
   * - R10
     - A saturated receive burst trips every sample, each trip restarts a
       restore, and the register port starves.
     - minor
     - A trip while frozen starts nothing. Phase 8 of every slot is reserved
       for the host on the coefficient SRAM.
     - ``saturate``, ``regs``
   * - R11
     - A host read of an active candidate's live-bank word is stale, and a
       write is overwritten at the next write-back.
     - minor
     - Such a read returns the lane's coefficient. Live-bank writes are
       performed only while frozen.
     - ``regs``, ``restore``
   * - R12
     - The lane quadrants start near 66% utilization while the southwest
       quadrant holds 30%.
     - minor
     - Each branch takes half of the southwest quadrant, and banks and lanes
       are placed nearest the elbow.
     - floorplan check per region, placement pictures in runs/
   * - R13
     - The estimate places 61,000 to 66,000 cells at K = 8, and only K = 6
       comes near 50,000.
     - minor
     - K is set from the first synthesis.
     - first synthesis run record
   * - R14
     - With ``scan_en`` held at 1 in the flow, no edge passes the clock gates,
       so shift-mode hold behind them is never repaired.
     - minor
     - The flow's constraints leave ``scan_en`` free, and only sign-off's shift
       mode holds it.
     - sign-off timing, shift mode at the fast corner
   * - P1
     - A group that has cancelled well falls below its threshold, is dropped
       at the next window end, and comes back a window later, so the noise
       floor rises and falls.
     - serious
     - The threshold admits a group and gates its updates only. An admitted
       group stays until its largest coefficient falls below its release
       threshold or a higher-priority group needs its lanes.
     - ``swap``
   * - P2
     - With a window of 7,000 samples and an interval of 1,000, the write at
       14,500 replaces the only good checkpoint.
     - serious
     - The checkpoint writer skips the entry of the newest good checkpoint
       and, for each window still to be rated, the newest checkpoint that it
       rates, so a checkpoint becomes good however fast the ring turns.
     - ``restore`` (ring test at ``MON_WINDOW_LOG2`` 7), model tests of the
       ring
   * - P3
     - A core reset clears a transmit beat held one slot early, so receive
       ``n + 1`` is paired with transmit ``n + 2`` after it, by chance.
     - serious
     - No transmit beat is held: both beats are accepted in one cycle.
     - ``resets``, ``stalls``
   * - P4
     - A pending lane write-back puts a diverged coefficient back after a
       restore, and a staged value enters a lane after it.
     - serious
     - A trip cancels every swap-engine action from slot ``T + 2``, including
       a later switch and every pending write-back.
     - ``restore`` (a trip right after a switch)
   * - P5
     - The end of a freeze is undefined, and a live-bank write while adapting
       is never acknowledged, which hangs the register port.
     - serious
     - A trip's freeze ends by itself at ``T + 8``. A host freeze bit. A refused
       write is acknowledged at once, discarded and flagged.
     - ``restore``
   * - P6
     - A reset of one domain clears crossing data that the other domain is
       still sampling, so a wrong word is written or zero is returned as data.
     - serious
     - Held request fields and held read data have no reset and are loaded
       only for a new access. ``reg_rst_n`` is held longer than the longest
       access. A request held through a register reset is raised again with
       its sequence bit and performed once.
     - ``resets`` (a reset in each cycle of a register transfer, with the
       request held through it)

3 Release 1.3 plan
==================

The plan for the first metal-only change (a sticky, write-1-to-clear
saturation flag per branch in ``BR_STATUS``, made from spare cells on the
release 1.2 base layers) was reviewed once, by reading, against the
requirements, the released project and the sign-off's help. The table below
gives each finding with its fix and what covers it. Make targets are those of
the project's Makefile, and runs are those of the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The floorplan and spares check fails on any correct patch: a used
       spare's pins leave its tie net, and chains are traced only through
       flip-flops not named as spares, so a chain stitched through a spare
       ends early. The scan check takes its chain lengths from the placement
       log, which a metal change never rewrites.
     - serious
     - The own checks learn used spares. A used spare is held to the patch
       table's nets and an unused one to its ties. Chains are traced through
       used spare flip-flops, their lengths are read from the netlist that is
       simulated, and a ``clk`` spare flip-flop may join a ``clk`` chain only.
       The clock, insertion and equivalence reports count used spare
       flip-flops as sinks and registers.
     - ``check-spares-fails``, ``scan-shift-fails``, ``clock-report-fails``,
       ``insertion-report-fails``, ``equivalence-summary-fails``, and the own
       checks of ``make signoff`` on the patched layout
   * - E2
     - The bench has ten runs and the sign-off allows twelve, so one run per
       new scenario gives about eighteen and fails the design check.
     - serious
     - One new run (``sticky``) and the reset scenarios in the ``resets``
       run, mapped in the test plan, Section 2.
     - The sign-off's design and bench checks on the patched copy (eleven
       runs)
   * - E3
     - Every own check and the views read the base flow's final folder, so
       ``make views`` would hand off release 1.2 as 1.3, and writing the
       patch over that folder would lose the frozen start and the digest's
       subject.
     - serious
     - The patched layout has its own stage folder (``patch``). The make
       variable ``LAYOUT_STAGE`` gives the layout, RTL and netlist that the
       own checks and the views read, ``patch`` by default. The change's
       sign-off writes to its own output folder.
     - The release 1.3 view list of release run 017, made from the patched
       layout, and the frozen check against the base's final DEF
   * - E4
     - The placement step set dont_touch on spare gates and tie nets, which
       the layout tool refuses to reconnect. Spare outputs lie on M1 and the
       via to them carries M1, so M1 cannot stay as released, and a
       ``layers`` list that names M1 fails.
     - serious
     - The patch script clears dont_touch only on the spares and nets that it
       uses. ``layers`` lists only the layers that the change is seen to leave
       untouched. The specification (Section 13.4) and the integration notes
       (Section 7.2) are corrected from the patch.
     - The frozen check's figures and the list of changed masks in the ECO
       record
   * - E5
     - No digest of release 1.2's final DEF was committed, so a digest taken
       now could lock in a base that differs from the layout that went to
       mask if tools or settings have moved.
     - serious
     - The digest comes from a clean rebuild of the release commit at eight
       threads, accepted only where the recorded sign-off figures, the view
       sizes and the tool versions match. Release records keep the final
       DEF's digest from now on.
     - ``base-digest`` before the patch stage, ``base-digest-fails`` in
       ``make signoff``, the ECO record, and the digests of both final DEFs
       in the record of release run 017

4 Release 2.0 plan
==================

The plan for the area recovery (release 1.3's change folded into the RTL,
the testbench of release 1.3 locked, area recovered in the RTL where a report
by unit shows it, and an L outline of at most 41,665 um2, 85% of 49,018 um2)
was reviewed once, by reading, against the requirements, the released
project, its Makefile, bench and run table, and the sign-off's help. The
table below gives each finding with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The fold commit applies the three patches of ``eco/`` to the tree and
       leaves them there, so the CI step that copies the tree and applies
       them again meets hunks that are already in, ``patch`` declines them,
       and CI fails on the commit that should pass.
     - serious
     - The fold commit also takes the patches, the patch table and the
       register moves out of the tree (they stay in commit 2a7a648), drops
       the CI step and the ``make signoff`` pass that apply them, and copies
       the locked files in.
     - ``make ci`` on the fold commit c6adb65 (14 passed, 0 failed); the
       lock check failing on commit 92d1c2d and passing on c6adb65
   * - A2
     - ``make signoff`` still makes a second pass on the patched layout and
       ``make views`` defaults to it, so the release run checks release 1.2's
       digest against 2.0's final DEF and stops, and the patch table would
       rewire spares onto nets that 2.0 does not have.
     - serious
     - ``make signoff`` is one pass on the final layout with
       ``signoff/pimc.toml``, the checks and views read it by default, the
       patch stage runs only where ``eco/`` holds a patch table, and 2.0's
       final DEF digest goes into ``eco/base.sha256`` after the release run.
     - Closure run 020 and release run 021 from fresh clones; ``patch-fails`` in CI;
       ``base-digest-fails`` in ``make signoff``
   * - A3
     - A trial at the target side that places at -30 ps with no overflow
       would pass a bar of about 5% of the period, and the RTL is frozen with
       the outline. Every closed pass started at +9 to +14 ps after placement
       and lost 11 to 13 ps through the clock tree, and the utilization rises
       from 56.1% to about 66% without recovered area.
     - serious
     - The outline is taken only where the trial's placement slack at SS
       (scan, clock gates, OCV and uncertainty in) is at least +10 ps with no
       global-route overflow, else the next larger step. The RTL recovery is
       what makes the target closable.
     - Run 019: release 1.3's RTL placed at -2.6 ps at the target side, the
       frozen RTL at +10.5 ps with no overflow
   * - A4
     - The area target stood only in the project's own configuration, which a
       later commit could raise and still pass ``--release``, and a missed
       goal listed as pending can never give SIGNOFF PASS under the release
       bars, so the fallback could not reach its own end.
     - serious
     - The locked limits hold ``die_area_um2`` at most 41,665. Releases 1.0 to
       1.3 are rebuilt beside a lock of their own commit's limits file. A miss
       after three attempts is released from the best routed database with
       that item open, and the README says that 2.0 is not signed off.
     - The lock and goals checks of closure run 020 and release run 021
   * - A5
     - Removing a register between receive accept and the residual keeps the
       latency within 21 but fails the locked bench, which expects exactly 16
       cycles with the output queue empty and forms the residual at A(n) +
       14, on which the freeze and flag checks depend.
     - serious
     - The cycle budget of the specification (Section 3.3) stays exact. A
       register on that path can be narrowed or moved, not removed (the sum
       kept its output cycle and narrowed its held error).
     - The locked bench's latency, freeze and flag checks, unedited (latency
       16, freeze 2 on the frozen RTL)

5 Release 2.1 plan
==================

The plan for the power recovery (release 2.0's testbench locked, a power
report by unit and kind, clock gating and operand isolation in the RTL, the
clock tree rebuilt for them, release 2.0's outline, pins and straps kept, and
a locked goal of at most 65.0 mW on the workload) was reviewed once, by
reading, against the requirements, the released project, the kit's SRAM
Liberty and the sign-off's help. The table below gives each finding with its
fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A budget that takes the SRAMs as their 22 mW of estimates leaves
       48.3 mW to the cells and tree. The sign-off also charges each macro's
       Liberty energy of 1.345 pJ on every clock edge (2.97 mW per macro,
       17.85 mW for six), so the cells and tree draw about 30 mW. Gating the
       macros' clock would then meet the goal in the model alone, since a real
       macro gates its clock internally by its chip enable.
     - serious
     - The budget starts from release 2.0's ``macro_power_mw``. The SRAM
       clock pins stay on the free ``clk``, and ``macro_power_mw`` is reported
       before and after and must not fall. The goal (65.0 mW) is about 17% of
       the cells' and tree's share.
     - The power report of release 2.0 (run 022) and the macro figure of the
       2.1 release record beside it
   * - B2
     - Where the goal is still missed after three attempts, ``--release``
       ends SIGNOFF FAIL with exit 1, ``make signoff`` stops there, and the
       views timing, insertion report and base digest fail case never run.
     - serious
     - Such a release is made by ``make signoff`` without ``--release``
       (SIGNOFF OPEN, exit 0, every own check run), then a ``--release`` run
       with its own output folder, recorded with ``goals`` as its only
       failure.
     - The release record of 2.1
   * - B3
     - The chip's tree balances each clock pin of the macro at its mean
       insertion delay (377.6 ps at SS, 204.7 ps at FF in release 2.0). More
       gates move it, and a drop-in that shifts it moves the interfaces of all
       four instances.
     - serious
     - The mean ``clk`` insertion stays within 10 ps of release 2.0's at SS
       and FF. ``make insertion-report`` fails otherwise, against a committed
       table of release 2.0's figures.
     - ``make insertion-report`` in ``make signoff``, and its fail case
   * - B4
     - The twelve bench runs fill the sign-off's limit and are locked. New
       power-saving enables can draw mutants that change no output and that
       the sign-off's proof may not settle, and three such survivors take the
       count to 25 of 30, below the bar, in CI.
     - serious
     - Gate enables are written so that a stuck enable shows at the ports or
       only reloads a value that nothing uses before its next load. The
       mutant bars hold on every landing. A survivor is answered by a proof
       of the project's own and listed.
     - The mutant step of CI on every landing, and the sign-off's mutant
       check in the release run
   * - B5
     - The locked four-state check reads only valid, ready, acknowledge and
       valid payloads, so a newly gated register whose enable lacks the
       synchronized reset stays unknown after reset and passes it, against
       Specification 12.2.
     - serious
     - An own check on the synthesized netlist proves that every clock gate's
       enable includes the synchronized reset (the basis bank's gate is the
       one listed exception), with a fail case.
     - ``make check-gate-reset`` and its fail case, in CI and in
       ``make signoff``
