Nunlet-PSEQ
===========

Nunlet-PSEQ is the all-bank PIM command sequencer for one HBM channel.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   protocol_models
   trace
