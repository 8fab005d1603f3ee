Hauerite-LAL
============

Hauerite-LAL is a four-lane Fibre Channel and InfiniBand lane aligner on
IHP SG13G2 with a 133 MHz core clock. The specification describes the design
and its implementation, the interface specification what is seen at its
ports and registers, and the integration notes what a chip that places the
block must provide.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   models
   budgets
   design_review
   reset_report
