ECO record
==========

Section ID per stream
---------------------

Release 1.1 sends every IQ-data message with section ID 0. Release 1.2 adds
one register for each stream, ``SECTION_ID[s]`` at 0x0100 + 4s, whose 12 bits
fill the section ID of that stream's messages (Interface, Register map and
IQ-data messages). The change is made as a functional ECO on the routed top of
release 1.1. The partitions, outline, pins, memories and clock structure stay
as released.

The released RTL, constraints, design files and layout scripts are unchanged,
so make rebuilds release 1.1's partition and top byte for byte. The change is
kept in two patches, which make applies to a copy of the sources in
``build/creekbed_section_id/src`` (``scripts/eco_copy.py``):

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``eco/section_id/rtl.patch``
     - the registers in ``config_regs``, their bus through ``creekbed`` and
       ``message_path``, and the header bytes in ``packet_buffer_write``
   * - ``eco/section_id/test.patch``
     - the model, the case generator and its new cases, the testbench's
       ``section_id`` run, its unit tests and the testbench notes

Every later step reads the copy. The sign-off configuration
``signoff/creekbed_section_id.toml`` names the copy's design file and runs the
twelve released bench runs on it, with ``section_id`` as an extra bench.

Method
------

Reference netlist
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized by the released script (``make
synth-creekbed_section_id``). This netlist is ``files.synth`` of the ECO's
sign-off, so its equivalence check compares the ECO'd layout with it. The
layout is not rebuilt from it.

Start database
~~~~~~~~~~~~~~

The ECO starts from the released top's finished database,
``build/creekbed/7_finish.odb``. Before the stage, make checks the DEF and
netlist written with it against the checksums of run 39 in
``eco/section_id/start.sha256``:

::

   1e985d6ec6320f41f864c364c3ac393add664a1ff90b337110a7bbd1e55a5178  7_finish.def
   9abdcfc6a36e4da7ff792c4d6057dfb9cdd693ffd66b31bd94583187f2c6d048  7_finish.v

Netlist patch
~~~~~~~~~~~~~

The stage (``flow/creekbed/eco_section_id.tcl``, settings in
``eco_section_id_settings.tcl``) edits the routed database in place.

* The 192 registers and the 469 gates of their write decode and hold
  multiplexers are copied from the reference netlist, back to the registers
  and ports that both netlists share (``scripts/eco_cone.py``). The registers
  keep the reference's names, so equivalence pairs them.
* The open carrier is decoded from ``u_segmenter.open_carrier``, and each
  beam's 12-bit section ID is taken by an AO222 and an AO21 from the four
  carriers' registers. The header select is formed from ``open_write``,
  ``open_vlan`` and the compressor's ``rb_valid``, with the tag and without it.
* The patched registers are the 96 write data bits of header word 3 of the
  packet buffer's write port (columns 3, 7, 11 and 15). The last gate of each
  cone ORs two products of block data, rotated by the unit offset, with the
  header and close leg where the bit has one. Where that gate is an AO221 (40
  bits), a new AO21 joins the section-ID term to the header and close leg on
  input C. Where it is an AO32 (56 bits, the header and close legs being 0),
  the gate is widened in place to an AO322 of the same threshold voltage whose
  third product is the section-ID term. The block products keep their gates
  and depth in both cases.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

The released synthesis builds the new registers with hold multiplexers, not
clock gates, exactly as it builds ``EAXC_ID``: the reference netlist has the
same 1,630 clock gates as release 1.1's. So the ECO adds no clock gate, and
the hazard of a gate whose test enable is tied low does not arise. A copied
gate would also have needed a test enable on the ``scan_en`` tree and a place
on a free leaf, where a hold multiplexer needs neither.

Each new register is a scan flop (``SDFHx1``). It takes the core clock leaf of
the nearest released register whose leaf reaches the core clock's root through
buffers alone and clocks only registers, at most three new registers a leaf.
It is stitched into the chain right after that register, so no chain changes
clock tree and no lockup latch is needed. A chain is followed only through
buffers and delay cells that drive nothing else. The stage writes the chain
report of the ECO'd top (``reports/scan_chains.rpt``), with chains 1 and 4 to
7 longer by 17 to 55 flops and chains 4 to 7 now inverting.

Placement, routing and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fillers are removed and global routing is followed incrementally from the
start. Each new cell starts at the mean place of the placed cells that it
shares nets with and is legalized with every released cell locked. The
released cells, and every net whose pins did not change, are held for the
electrical repair and the setup repair, which therefore work on the new cells
and nets only. The changed nets are routed, extracted and repaired in rounds
until setup is met, hold has the released 5 ps margin and no slew or
capacitance limit is broken. Hold repair may add delay cells on released nets
too, and the limits repair may buffer a released net that the router took
round a detour. Fill, the netlists and the GDS are then
written by the released finish script.

Sign-off configuration
----------------------

``signoff/creekbed_section_id.toml`` includes the locked
``signoff/creekbed.limits.toml`` and the released top's settings, with the
released partition views. Its ``[frozen]`` table starts from release 1.1's
finished DEF and keeps ports, pins, pin order, outline, placement and the clock
tree. The command's placement comparison counts start cells that moved or
went, and its clock tree comparison counts added sinks, so ``except`` lists
exactly those: the 47 widened gates that legalization moved and the 192 new
registers. ``scripts/eco_frozen.py`` writes the list from the stage's change
report, and ``make check-eco`` fails when the list and the report differ.

The goals bound the ECO's size:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 1,600
     - the patch's 808 cells (192 registers, 469 copied gates, 147 of select,
       multiplexers and header legs), and at most one buffer or delay cell for
       each of its 808 output nets after repair, less a tenth for nets that
       need none
   * - ``cells_removed``
     - 0
     - the widened gates keep their names, and nothing else is removed
   * - ``cells_resized``
     - 56
     - the widened gates
   * - ``cells_moved``
     - 56
     - only the widened gates may move
   * - ``nets_rerouted``
     - 4,000
     - about 1,800 nets whose pins changed, and as many neighbours that the
       router may rip up beside them

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO stage, run 48
     - 1,416 cells added, 56 widened (47 of them moved), no released cell
       moved or removed, 1,767 nets with changed pins
   * - the ECO configuration's whole sign-off, run 49
     - 29 checks passed, among them ``equiv`` against the reference netlist,
       ``rtl`` against the patched RTL, ``frozen`` and ``goals``; ``levels``
       failed on the partition's rewritten GDS and passed alone after the
       partition's own sign-off on it (runs 50 and 51)
   * - the release run, run 52: one ``make signoff`` from a clean checkout of
       commit ``1377056``
     - SIGNOFF PASS for ``lane`` (27 checks), ``creekbed`` (29) and
       ``creekbed_section_id`` (30, ``frozen``, ``goals`` and ``levels``
       among them); start checksums OK; the ECO's layout byte for byte run
       48's
   * - the ``section_id`` run on run 52's ECO'd netlist, three random starts
       and all ones (run 53)
     - PASS, 992 frames checked in each of the four runs
   * - setup at SS; hold at SS, TT and FF, sign-off
     - +11.9; +5.0, +6.2, +2.4 ps (release 1.1: +13.9; +2.9, +5.5, +2.7 ps)
   * - project's equivalence proof, ECO'd layout against the patched RTL
       (``make equiv-creekbed_section_id``)
     - equivalent
   * - scan shift through every chain of the ECO'd netlist
     - PASS, 8 chains
   * - flat timing of the ECO'd top
     - setup +12.0 ps at SS, hold +9.7, +7.3 and +5.1 ps at SS, TT and FF

Runs 40 to 53 are recorded in Section-ID ECO runs.
