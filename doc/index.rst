coe_array
=========

.. toctree::
   :maxdepth: 2

   plan
   floorplan
   test
   interface
   integration
   design_review
   release
