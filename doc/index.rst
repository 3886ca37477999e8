Hatchetfish-TPOH
================

Hatchetfish-TPOH is the transmit path overhead generator of an
STS-48/STM-16 channelized mapper, a hard block in IHP SG13G2 that runs at
100 MHz in its base revision and at 104 MHz in its ECO revision.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release
   model
   test
   ../runs/README
