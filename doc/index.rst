Handbelle-PPE
=============

Handbelle-PPE is a microcoded packet-header parser cluster for one direction of a 200 GbE port, built in ASAP7 for
892.9 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   verification
