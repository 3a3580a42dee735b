Placement at CANDIDATES = 4
===========================

Run ``make place`` at commit b6d6821 (``CANDIDATES`` = 4, 20 macros),
eight threads. Floorplan from the synthesized area at 52%, macros as the
specification's floorplan gives, power grid to M9, timing-driven global
placement, repair, scan flop replacement and detailed placement. Timing
at SS with 5% OCV and the uncertainties, ideal clock.

::

   tns max 0.00
   wns max 0.00
   worst slack max 16.66
   worst slack min 14.33

The worst setup path runs from the vector port's skid buffer through the
first vector stage (difference, range and coded-bit masks) and keeps
16.7 ps. This run decided nothing beyond showing that the pipeline meets
889 ps at placement. The design then moved to C = 3 (see the first
synthesis record).
