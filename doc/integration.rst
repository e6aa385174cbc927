Integration notes
=================

Views
-----

The make target ``views`` (``tools/views.mk``) writes the views of the routed
macro into ``build/views`` and reads the abstract and the timing models back.
All of them come from one run of the layout.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - View
     - Corner
   * - ``calicut_npd.lef``
     - Abstract with the pins as placed (signals on M4 to M7, VDD and VSS
       on M9). Every layer that the block uses is obstructed over the whole
       block, so nothing of the top can be routed across it.
     -
   * - ``calicut_npd_ss.lib``
     - Liberty timing model
     - SS
   * - ``calicut_npd_ff.lib``
     - Liberty timing model
     - FF
   * - ``calicut_npd.v``
     - Final netlist, without fill, tap and decap cells
     -
   * - ``calicut_npd.spef``
     - Parasitics of the routed design
     - SS, and FF too, because the platform has one set of extraction rules
   * - ``calicut_npd.sdc``
     - Functional constraints as the layout was timed with them (scan_en
       free), with the port delays taken against the routed clock tree
     - SS, whose library the driving cells name
   * - ``calicut_npd.gds``
     - Final GDS
     -

The setup and hold arcs of the models include the block's on-chip variation
derate. The delay arcs do not, and match the routed design once the top
applies the same derate to them as to its own cells.
