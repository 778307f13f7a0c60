Danube-duc
==========

.. toctree::
   :maxdepth: 1

   plan
   interface
   floorplan
   integration
   protocol
   design_review
