Quivertree-PDCCH
================

``pdcch_frontend`` is the PDCCH and EPDCCH blind-decode front end of one LTE-Advanced
downlink carrier. These pages are its specification and user guide.

.. toctree::
   :maxdepth: 1

   specification
   interface
   control
   input_side
   lanes
   equalizer_control
   combiner
   constraints
   floorplan
   integration
   verification
   design_review
