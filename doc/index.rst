Scintillation tracking bank
===========================

.. toctree::
   :maxdepth: 2

   spec
   clock_gating
   interface
   partition
   loop
   top
   s4
   floorplan
   constraints
   verification
   integration
   design_review
