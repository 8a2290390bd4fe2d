# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts K weighted bases from every receive sample, and adapts the weights
by gated NLMS under a residual-spectrum selector and a divergence monitor. It
is one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, closed
at 1.10592 GHz at SS.

The specification is in `doc/` (reStructuredText): the design and its
arithmetic in `doc/specification.rst`, ports, registers and resets in
`doc/interface.rst`, the test plan in `doc/verification.rst` and the plan
review in `doc/design_review.rst`.

## Status

Work in progress: specification and plan review written; model, RTL,
testbench and flow under way. Nothing is signed off.

## Tools needed

- `signoff`, the sign-off command installed on the machine, which judges
  every check of the block. Only its SIGNOFF PASS signs the block off.
- The synthesis, place-and-route, simulation and equivalence tools that
  `tools/` names, with their versions and the step each runs
  (`tools/README.rst`).
- OpenROAD, KLayout and Python 3.11 for pictures, the GDS merge and the
  project's own checks.

## Test command

CI runs `.ci/run`, which calls:

    make ci
