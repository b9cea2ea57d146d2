Balsam-SDU
==========

Balsam-SDU is the store drain unit of one core. It takes committed stores from
the core, gains ownership of their lines from the L2, merges them in line
buffers and writes the lines into the four L1D banks, ordered by fence epochs.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   budgets
   targets
   flat_timing
   protocol_models
   netlist_simulation
   design_review
