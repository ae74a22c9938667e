Fulvetta-XBAR layout
====================

The die is 2,438.92 x 2,216.80 um (5.407 mm2). The four partitions, each
500.48 x 1,082.56 um, sit mirrored at the west and east edges with 40.80 um
channels, and the spine between them holds the ordering point, the data
crossbar, the target ports, the register block and the four tag SRAMs at its
south and north ends. The 150 x 150 um keep-out is on the north edge.

Placed top
----------

.. image:: images/fulvetta_xbar_placed.png
   :width: 600
   :alt: Placed top with the four port-agent partitions

The placed top of run ``fulvetta_xbar_clean_240ee69`` (the ``make signoff``
at 240ee69), drawn by ``flow/fulvetta_xbar/image.py`` from that run's
``3_2_place.def`` with the command of ``make fulvetta_xbar-image``, run by
hand beside the run's global route, and now drawn by ``make signoff``.
Partitions are green, SRAMs orange, the keep-out and the south corridor of
the target ports outlined in red, and the standard cells blue. The spine's
cells stand in groups between the north and south SRAM pairs and beside the
partitions' inner edges, with open space between the groups, and the
corridor between the south SRAMs is full. Which unit each group holds was
not drawn.

Placement density of the spine
------------------------------

.. image:: images/fulvetta_xbar_density.png
   :width: 600
   :alt: Standard-cell area per bin over the placed top

Standard-cell area per 20 x 20 um bin of the placed top of run
``fulvetta_xbar_clean_db0cf1a`` (commit db0cf1a, placement density 0.40), from
white (empty) to dark red (a bin full of cells), with the partitions and SRAMs
outlined in blue and the keep-out in green. The spine's cells spread over
broad regions of mid-range density, with the ordering point and crossbar
between the SRAM pairs and groups beside the partitions' crossbar pins; at
density 0.55 (run ``fulvetta_xbar_closure``) they stood in heaps of 50 to 73%
around the spine's middle. Drawn by ``flow/fulvetta_xbar/density_image.py``.

Clock tree
----------

.. image:: images/fulvetta_xbar_clock.png
   :width: 600
   :alt: Clock H-tree of the top, with the trees below its taps

The clock nets of the final database of run ``fulvetta_xbar_clean_db0cf1a`` as
routed. The H-tree (thick) runs from the ``clk`` pin at the south edge (red)
up the trunk to the center, west and east along the arms to a buffer beside
each partition's ``clk`` pin, and from the hubs beside the center to the
register taps. The trees below the taps are drawn thin. Some H-tree paths
from the hubs to the register taps still run long detours north and south of
the center. Drawn by ``flow/fulvetta_xbar/clock_image.py`` from the geometry
that ``clock_image_dump.py`` writes.

Routed top
----------

.. image:: images/fulvetta_xbar_routed.png
   :width: 600
   :alt: Routed top

The routed top of run ``fulvetta_xbar_clean_db0cf1a``, drawn from its DEF by
``flow/fulvetta_xbar/routed_image.py``. At this scale only the H-tree's wider
wires and the power rows show, and the signal wires are too fine to see.

Routed partition
----------------

.. image:: images/port_agent_routed.png
   :width: 300
   :alt: Routed port-agent partition

The partition as signed off (run ``port_agent_clean_db0cf1a``), drawn from its GDS
by ``flow/port_agent/routed_image.py``.
