Zoom trigger
============

.. toctree::
   :maxdepth: 2

   specification
   datapath
   interface
   host_protocol
   host_program
   record_path
   clock_reset
   pins
   floorplan
   model
   test_plan
   design_review
