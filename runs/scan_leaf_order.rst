Scan chains ordered by clock leaf
=================================

The chains are stitched at placement, before the clock tree exists, so
neighbouring flops on a chain often hang on different leaves of the tree, and
hold repair pads each such shift path for the skew between the two leaves.
``flow/scan_reorder.tcl`` now reorders the chains once the tree is built, in
the clock tree stage of both levels and ahead of any timing repair.

Method
------

Each chain is walked back from its last flop in the chain report, through the
buffers and inverter pairs that placement repair put on the chain nets, and
cut into runs of flops between lockup latches, ports and partition pins.
Within a run the first and last flop stay in place. The flops between them
are grouped by the net on their ``CLK`` pin. The group of the first flop's
leaf is visited first and the group of the last flop's leaf last, and the
others in between in nearest-neighbour order, each entered at the flop
nearest the one before and toured by nearest neighbour. Every ``SI`` pin whose
predecessor changes is moved onto the new predecessor's ``QN`` net, and the
repeaters left without loads are removed. The flop set, length, inversion,
lockup latches and partition segments of every chain are unchanged, so
``reports/scan_chains.rpt`` of the place stage stays valid as written.
``reports/scan_leaves.rpt`` gives the leaf changes along each chain and its
flop-to-flop Manhattan wire length before and after.

The scan shift simulation now runs on each level's final netlist
(``7_finish.v``, with the partition's ``7_finish.v`` under the top). It also
checks that each chain's first and last flop are in the netlists, so that a
stale chain report can't read as a broken chain. Its test adds two broken
cases to the cut scan input: the scan inputs of two chains' last flops
swapped, and a chain report naming a flop that is not in the netlist.

Results
-------

All builds are trial builds of run 31's flow (Hold cell recovery), with 4
threads. The baseline is run 31 itself, and the reordered build adds the
reorder at both levels. The partition's placement is the same in both.
The top was placed again on the reordered partition's views, so a third top
build takes the reorder on the baseline's placement and partition views, to
separate its effect from placement. Hold cells on scan inputs are the hold
buffers that drive a flop's ``SI`` or a lockup latch's ``D`` alone, directly or
through other such buffers, counted on ``7_finish.odb``.

.. list-table:: Partition
   :header-rows: 1

   * - figure
     - baseline
     - reordered
   * - hold buffers (``finish_hold_area.rpt``)
     - 599 (38.1 um2, 1.01%)
     - 281 (19.6 um2, 0.52%)
   * - hold buffers on scan inputs
     - 406 (23.8 um2)
     - 73 (4.3 um2)
   * - setup WNS at route, core_clk / lane_clk (ps)
     - 28.9 / 143.4
     - 19.8 / 97.5
   * - worst hold slack at route (ps)
     - 5.01
     - 7.42
   * - leaf changes along the chains
     - 1,990
     - 286
   * - scan wire (um)
     - 8,041.5
     - 7,957.0
   * - shift simulation, final netlist
     - pass, 4 chains
     - pass, 4 chains

.. list-table:: Top
   :header-rows: 1

   * - figure
     - baseline
     - reordered
     - reordered on the baseline's placement
   * - hold buffers (``hold*`` instances)
     - 7,167 (620.1 um2, 3.76%)
     - 5,675 (489.6 um2, 3.11%)
     - 6,156 (538.4 um2, 3.37%)
   * - hold buffers on scan inputs
     - 1,473 (118.7 um2)
     - 299 (22.7 um2)
     - 435 (36.1 um2)
   * - setup WNS at route, core_clk (ps)
     - 33.9
     - 27.6
     - 33.8
   * - worst hold slack at route (ps)
     - -30.25
     - -15.09
     - -14.69
   * - worst setup / hold slack after eco (ps)
     - 33.91 / 0.95
     - 12.90 / 1.13
     - 11.48 / 1.16
   * - leaf changes along the chains
     - 12,660
     - 3,027 (13,093 before)
     - 2,861
   * - scan wire (um)
     - 66,902.0
     - 41,863.2 (66,736.4 before)
     - 42,361.9
   * - shift simulation, final netlist
     - pass, 8 chains
     - pass, 8 chains
     - pass, 8 chains

After the reorder the leaf changes are one fewer than the leaves in each run,
which is the least that grouping allows. The top's scan wire shrinks by 37%,
since the stitch's bands sweep across the tree's clusters. The partition's
total falls by 1%, but its chain 3 grows from 1,815.7 to 2,280.9 um. The
hold buffers on scan inputs fall by 82% in the partition and 80% at the top,
and the partition's hold buffer area halves.

The partition's setup WNS fell by 9 ps, to 19.8 ps at
``u_weights.weight[63]`` into ``g_multiplier[2]``, a functional path. The
loss was already there before repair on global routes (16.6 against
24.4 ps). The same path in runs 36 and 37 shows why: the repair left that
flop at ``SDFHx2`` in the reordered build and sized it to ``SDFHx4`` in the
other, at nearly the same load (Hold cell recovery, Changes). Its lane_clk path from
``scan_in[2]`` gained a second hold buffer in front of the chain's fixed first
flop, which the reorder does not touch.

At the top the eco stage ended 21 ps lower on setup in both reordered
builds, at ``u_beam_combine.u_compressor.rb_carrier[0]`` into the packet
buffer write data. The baseline's eco undid the rounds that lost setup and
kept one that only mended hold. The reordered builds kept a round that first
lost setup on the new wires (-60.2 and -22.4 ps) and then mended it. Both
routes start with the same setup WNS on the baseline's placement (33.9 and
33.8 ps), so the loss comes from the eco's rounds, and why they differ was not
found.

::

   scan reorder: leaf changes 13093 to 3027, wire 66736.4 to 41863.2 um, 17703 scan inputs moved
   scan reorder: leaf changes 1990 to 286, wire 8041.5 to 7957.0 um, 4098 scan inputs moved

Not checked
-----------

Sign-off, the measurements with flat timing and the equivalence check were
not run on the reordered builds. The shift simulation runs without delays, so
it shows the chains' connection and order, not their hold. No other seed or
placement was tried, so the setup losses above may be noise of the repair.
