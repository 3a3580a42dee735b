Placement with the vector input register and the 1.5 die
========================================================

Run ``bash .ci/run`` on a clean clone of commit f3eb054 with an empty
HOME and ``NUM_THREADS`` = 4, which is the CI entry point. It adds to
run 03 the stage-0 register of the vector cost unit and the floorplan
that holds the 1.5 aspect on the die.

::

   outline: cells 10503.2 um2, macros 6701.4 um2, core 148.176 x 223.290 um, die 150.336 x 225.504 um, utilization 52.0%
   total                     74731     5862     19
   tns max 0.00
   wns max 0.00
   worst slack max 27.28
   worst slack min 16.19
   placed utilization 54.44%
   floorplan check: all passed

The register added 701 logic cells (205 flops with their hold
multiplexers and inverters). The worst setup path now starts at the
stage-0 register (``u_vector.s0_ref``) and keeps 27.3 ps at placement,
against 7.1 ps before. Global placement took 777 s on four threads.

===================  ===========  ===========
figure               run 03       run 04
===================  ===========  ===========
logic cells          74,030       74,731
WNS at placement     +7.1 ps      +27.3 ps
die (um)             150.120 x    150.336 x
                     224.100      225.504
die aspect           1.493        1.500
===================  ===========  ===========

The whole CI run passed: model tests (75 passed), the function checks
(lock, design, bench, coverage, mutants, faults), the flow through
placement, the early sign-off of the placed database (lock, placement,
sdc, constrained, exceptions in both modes) and the floorplan check.
It took about 28 minutes on four threads.
