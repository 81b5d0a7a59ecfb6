Scintillation tracking bank
===========================

.. toctree::
   :maxdepth: 2

   spec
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
