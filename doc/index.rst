Creekbed-UPA
============

Creekbed-UPA is an eCPRI uplink beam combiner and packetizer in ASAP7 at
1474.56 MHz, built as eight hardened ``lane`` partitions under the top
``creekbed``.

* `Specification <specification.rst>`_ gives the architecture, budgets,
  floorplan and clock trees.
* `Interface <interface.rst>`_ defines every port, register and message format,
  and is normative.
* `Integration notes <integration.rst>`_ list what the chip must provide.
* `Delivered constraints <delivered_constraints.rst>`_ describes the SDC files
  of the hand-off and how they are checked.
* `Hold by path class <hold_table.rst>`_ gives the hold cells and the worst hold slack
  of each level by path class and corner.
* `Measurements <measurements.rst>`_ describes the project's own measurement
  scripts.
* `Design review <design_review.rst>`_ records the faults found in the plan and
  the runs that cover them.
* `ECO record <eco_section_id.rst>`_ describes the section-ID change of release
  1.2, made on the routed top of release 1.1. From release 1.3 the change is
  part of the sources.
