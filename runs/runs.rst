Runs
====

Setup slack is at SS with 5% derates and the setup uncertainty, under ideal
clocks, after placement and the first setup repair. Hold is the worst hold
slack under ideal clocks. Overflow is that of a global route of the placed
design. Area is standard-cell area with taps and port buffers, and
utilization is that area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - die (um)
     - core_clk WNS (ps)
     - lane_clk WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - area (um2)
     - utilization
   * - 1
     - lane
     - place
     - 44 x 150
     - 8.6
     - 52.1
     - 0
     - 13.0
     - 0
     - 3,565
     - 57.8%
   * - 2
     - lane
     - place
     - 44 x 128
     - 14.7
     - 63.9
     - 0
     - 28.2
     - 0
     - 3,457
     - 65.7%
   * - 3
     - lane
     - place
     - 44 x 124
     - -38.6
     - 68.6
     - -454
     - 27.0
     - 0
     - 3,645
     - 71.6%
   * - 4
     - lane
     - place
     - 44 x 124
     - 13.6
     - 62.0
     - 0
     - 20.0
     - 0
     - 3,672
     - 72.2%
   * - 5
     - lane
     - abstract
     - 44 x 132
     - 10.1
     - 65.4
     - 0
     - 20.1
     - 0
     - 3,687
     - 68.1%
   * - 6
     - creekbed
     - place
     - 512 x 320
     - -298.6
     - -270.1
     - -3,415,782
     - 17.3
     - 4
     - 15,079
     - 9.4%
   * - 7
     - creekbed
     - place
     - 512 x 320
     - 20.4
     - 880.4
     - 0
     - 17.6
     - 1
     - 16,027
     - 10.0%
   * - 8
     - lane
     - abstract
     - 44 x 132
     - 29.5
     - 850.2
     - 0
     - 11.9
     - 0
     - 3,693
     - 68.2%
   * - 9
     - creekbed
     - place
     - 512 x 320
     - 17.0
     - 870.2
     - 0
     - 17.2
     - 0
     - 90,629
     - 56.6%
   * - 10
     - lane
     - GDS
     - 44 x 132
     - 29.5
     - 139.7
     - 0
     - 8.2
     - 0
     - 3,820
     - 70.5%
   * - 11
     - creekbed
     - GDS
     - 512 x 320
     - 14.6
     - 767.1
     - 0
     - 6.4
     - 0
     - 90,201
     - 56.3%
   * - 12
     - creekbed
     - route, stopped
     - 512 x 320
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 13
     - creekbed
     - GDS
     - 512 x 320
     - 1.6
     - -
     - 0
     - -13.4
     - 0
     - -
     - -
   * - 15
     - creekbed
     - GDS
     - 512 x 320
     - 8.1
     - -
     - 0
     - 2.1
     - 0
     - -
     - -
   * - 16
     - creekbed
     - GDS
     - 512 x 320
     - 32.0
     - -
     - 0
     - 3.0
     - 0
     - -
     - -
   * - 19
     - creekbed
     - GDS
     - 512 x 320
     - 12.0
     - -
     - 0
     - 1.3
     - 0
     - -
     - -
   * - 20
     - creekbed
     - GDS
     - 512 x 320
     - -18.2
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 21
     - creekbed
     - GDS
     - 512 x 320
     - -15.2
     - -
     - -15.2
     - 3.2
     - 0
     - -
     - -
   * - 22
     - creekbed
     - GDS
     - 512 x 320
     - 8.3
     - -
     - 0
     - 3.2
     - 0
     - -
     - -
   * - 23
     - creekbed
     - GDS
     - 512 x 320
     - -70.5
     - -
     - -756.1
     - 2.7
     - 0
     - -
     - -
   * - 24
     - creekbed
     - GDS
     - 512 x 320
     - 26.1
     - -
     - 0
     - 2.7
     - 0
     - -
     - -
   * - 25
     - creekbed
     - GDS
     - 512 x 320
     - 3.2
     - -
     - 0
     - 4.3
     - 0
     - -
     - -
   * - 26
     - creekbed
     - GDS
     - 512 x 320
     - 10.8
     - -
     - 0
     - 4.3
     - 0
     - -
     - -
   * - 27
     - creekbed
     - global route (trial)
     - 512 x 320
     - -68.7
     - -
     - -
     - 0.0
     - -
     - -
     - -
   * - 28
     - lane
     - GDS
     - 44 x 132
     - 29.5
     - 139.7
     - 0
     - 8.2
     - 0
     - 3,820
     - 70.5%
   * - 28
     - creekbed
     - GDS
     - 512 x 320
     - 10.8
     - -
     - 0
     - 4.3
     - 0
     - -
     - -
   * - 29
     - creekbed
     - global route (repeat of 26 and 27)
     - 512 x 320
     - -20.5 / -68.7
     - -
     - -
     - 2.0 / 0.0
     - -
     - -
     - -
   * - 30
     - creekbed
     - route (trial)
     - 512 x 320
     - -16.0
     - -
     - -
     - -11.3
     - -
     - -
     - -
   * - 31
     - lane
     - GDS (trial)
     - 44 x 132
     - 28.9
     - 143.4
     - 0
     - 5.0
     - 0
     - -
     - -
   * - 31
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 33.9
     - -
     - 0
     - 1.0
     - 0
     - -
     - -
   * - 32
     - creekbed
     - route (trial)
     - 512 x 320
     - 11.5
     - -
     - 0
     - -29.4
     - -
     - -
     - -
   * - 33
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 13.3
     - -
     - 0
     - 1.1
     - 0
     - -
     - -
   * - 34
     - lane
     - GDS (trial)
     - 44 x 132
     - 28.5
     - 140.7
     - 0
     - 6.5
     - 0
     - -
     - -
   * - 34
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 16.0
     - -
     - 0
     - 1.1
     - 0
     - -
     - -
   * - 35
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 10.5
     - -
     - 0
     - 1.1
     - 0
     - -
     - -
   * - 36
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 10.9
     - -
     - 0
     - 1.1
     - 0
     - -
     - -
   * - 37
     - lane
     - GDS (trial)
     - 44 x 132
     - 20.5
     - 121.2
     - 0
     - 5.8
     - 0
     - -
     - -
   * - 37
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 1.1
     - 0
     - -
     - -
   * - 38
     - creekbed
     - GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 5.1
     - 0
     - -
     - -
   * - 39
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 39
     - creekbed
     - GDS
     - 512 x 320
     - 12.6
     - -
     - 0
     - 5.1
     - 0
     - -
     - -
   * - 40
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 26.7
     - -
     - 0
     - 5.1
     - -
     - -
     - -
   * - 41
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 3.2
     - -
     - -
     - -
   * - 42
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 5.1
     - -
     - -
     - -
   * - 43
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 3.5
     - -
     - -
     - -
   * - 44
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 7.4
     - -
     - -
     - -
   * - 45
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 5.1
     - -
     - -
     - -
   * - 46
     - creekbed_section_id
     - ECO, GDS (trial)
     - 512 x 320
     - 12.6
     - -
     - 0
     - 5.1
     - -
     - -
     - -
   * - 48
     - creekbed_section_id
     - ECO, GDS
     - 512 x 320
     - 12.0
     - -
     - 0
     - 5.1
     - -
     - -
     - -
   * - 52
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 52
     - creekbed
     - GDS
     - 512 x 320
     - 12.6
     - -
     - 0
     - 5.1
     - 0
     - -
     - -
   * - 52
     - creekbed_section_id
     - ECO, GDS
     - 512 x 320
     - 12.0
     - -
     - 0
     - 5.1
     - -
     - -
     - -
   * - 54
     - creekbed
     - GDS
     - 512 x 320
     - 25.4
     - -
     - 0
     - 5.0
     - 0
     - -
     - -
   * - 55
     - creekbed
     - GDS, sign-off slack and electrical
     - 512 x 320
     - 28.0
     - -
     - 0
     - 5.1
     - 0
     - -
     - -
   * - 56
     - creekbed
     - GDS
     - 512 x 320
     - 13.0
     - 538.8
     - 0
     - 5.1
     - 0
     - 89,902
     - 56.1%
   * - 57
     - lane
     - sign-off, failed gatesim
     - 44 x 132
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 58
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 58
     - creekbed
     - GDS
     - 512 x 320
     - 13.0
     - -
     - 0
     - 5.1
     - 0
     - 89,902
     - 56.1%
   * - 59
     - creekbed
     - place, stopped
     - 512 x 320
     - -649.1
     - 846.2
     - -66,596
     - 12.4
     - 6
     - 92,347
     - 57.8%
   * - 60
     - creekbed
     - GDS
     - 512 x 320
     - 4.9
     - 583.0
     - 0
     - 5.1
     - 0
     - 93,453
     - 58.3%
   * - 61
     - creekbed
     - GDS, sign-off checks in part
     - 512 x 320
     - 13.9
     - 537.2
     - 0
     - 5.0
     - 0
     - 90,387
     - 56.4%
   * - 62
     - creekbed
     - GDS, flat measurements
     - 512 x 320
     - 26.6
     - 540.5
     - 0
     - 4.9
     - 0
     - 90,679
     - 56.6%
   * - 63
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 63
     - creekbed
     - GDS
     - 512 x 320
     - 20.5
     - 540.5
     - 0
     - 4.5
     - 0
     - 90,679
     - 56.6%
   * - 64
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 64
     - creekbed
     - GDS
     - 512 x 320
     - 13.5
     - 596.6
     - 0
     - 5.1
     - 0
     - 93,717
     - 58.5%
   * - 65
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 65
     - creekbed
     - GDS
     - 512 x 320
     - 12.0
     - 629.6
     - 0
     - 5.0
     - 0
     - 93,426
     - 58.3%
   * - 66
     - lane
     - GDS
     - 44 x 132
     - 20.5
     - 119.6
     - 0
     - 7.2
     - 0
     - 3,749
     - 69.2%
   * - 66
     - creekbed
     - GDS
     - 512 x 320
     - 12.0
     - 629.6
     - 0
     - 2.3
     - 0
     - 93,426
     - 58.3%

Runs 1 to 3 sized the die (Lane die height). Run 4 kept ``FAx1`` out
of synthesis (Lane adders). Run 5 is the current settings, and two
more placement seeds on it gave a core_clk WNS of 11.9 and 11.6 ps.

Runs 8 and 9 are both levels on the complete RTL at commit ``b2fa63a``
(``make place-creekbed``, which builds the partition first), with ``scan_en``
held low in the functional constraints (Top level, first placement: the scan enable on core_clk) and the
configuration FIFO's end-of-message flags bounded like its entries
(Top level on the complete RTL: one unbounded crossing). The top's area and utilization count the
partitions and macros; its own standard cells take 17,199 um2. The eth_clk
WNS of run 9 is 1,008.1 ps.

Run 10 takes the partition with stitched scan chains through the clock tree,
routing and the GDS stream (Lane clock tree and routing). Its slack is on extracted
wires with propagated clocks, setup at SS and hold at FF over both modes, and
the router left no violation. Its area is before fill and includes 954 hold
buffers (76.3 um2).

Run 11 takes the top through the clock tree, routing and the GDS stream on the
routed partition's views (Top clock tree and routing). Its slack is on extracted
wires with propagated clocks, setup at SS and hold at FF over both modes, and
the router left no violation. Its area counts the partitions and macros and
includes 17,883 hold buffers (1,538 um2, 9.2% of the top's own standard cells).

Runs 12 to 19 took the top through the whole flow by ``make finish-creekbed``
with the scripted clock trunks, the hold repair with delay cells and the hold
fix on the routed layout (Top clock trunks and hold repair). Their slack is setup and
hold over both modes at SS and FF on extracted wires at the end of the flow,
the router left no violation except in run 12 (99), and the hold cells took
13.3% of the top's cell area in run 13, 6.5% in run 16 and 6.1% in run 19.
Runs 16 to 19 are on the RTL with the review fixes; run 19 was the layout of
the README's figures before run 26. Area is left out of these rows, since the finish report
counts fill.

Runs 20 to 26 rebuilt the top from its power grid to meet the static IR drop
(Top IR drop), each in a build folder of its own, with their slack
taken as for runs 12 to 19. Runs 22, 24 and 26 changed only the eco stage of
the layouts of runs 21, 23 and 25. Run 26 is the layout of the README's
figures.

Run 27 took the placed top of run 26 through a copy of the tree stage without
its hold repair and stopped after the repair on global routes
(Hold buffer headroom). It halved the hold cells but ended 48 ps worse in
setup, and was not adopted. Its slack is that of the repair's last report
on global routes.

Run 28 is the release run: one ``make signoff`` from a clean checkout of
commit ``6a5e701`` into an empty build folder (Release run). Both
levels reached SIGNOFF PASS, and every measurement script passed. Its layouts
equal those of runs 10 and 26 (the same DEF files), so its rows repeat their
figures.

Runs 29 to 38 moved the hold repair of both levels off the clock tree stage
and removed the other causes of the surplus hold cells, each in a build folder
of its own at 4 threads (Hold cell recovery). Run 29 made runs 26 and 27
again from run 26's placement, with reports after each step of the repair on
global routes, and stopped there; its setup is that after legalization.
Runs 30 and 32 stopped after routing. The other rows are at the end of the
flow, setup at SS and hold at FF over both modes on extracted wires, and the
router left no violation. Run 38 is the flow of release 1.1.

Run 39 is the release run of release 1.1: one ``make signoff`` from a clean
checkout of commit ``a421c4a`` into an empty build folder
(Release run). Both levels reached SIGNOFF PASS, and every
measurement script passed. Its layouts equal those of run 38, and its slack
is the flat figure, as for run 28.

Runs 40 to 48 built the section-ID ECO of release 1.2 on the routed top of run
39 (Section-ID ECO runs). Their slack is the ECO stage's own, setup at SS
and hold at FF over both modes on its extracted wires. Run 47 was the ECO
configuration's whole sign-off on run 46, which failed on slew at three pins.
Run 48 is the layout of release 1.2, and run 49 the whole sign-off of the
ECO's configuration on it, which failed only ``levels``. Run 50 signed off the
partition's rewritten GDS again, and run 51 passed ``levels`` alone.

Run 52 is the release run of release 1.2: one ``make signoff`` from a clean
checkout of commit ``1377056`` into an empty build folder (Release run,
Release 1.2). It rebuilt the layouts of run 39, checked them against the
ECO's start checksums, and made the ECO stage's layout of run 48 again, byte
for byte; all three levels reached SIGNOFF PASS. Its slack is the flat figure
of each level, as for run 39. Run 53 ran the ``section_id`` bench on run 52's
ECO'd netlist (Section-ID ECO runs).

Runs 54 to 56 laid out the top with the repairs of release 1.3 in the working
build folder as they came in (Port fault repairs). Their slack is the eco
stage's own, setup at SS and hold at FF over both modes on its extracted
wires, and the router left no violation. Run 55 also passed sign-off's slack
and electrical checks alone. Run 57 was the first release run of release 1.3,
which stopped at the partition's gate-level check on an assertion that fired
from a random start. Run 58 is the release run of release 1.3: one ``make
signoff`` from a clean checkout into an empty build folder (Release run,
Release 1.3). Its top is byte for byte run 56's layout, and its slack is the
flat figure of each level, as for run 52.

Runs 59 and 60 laid out a packet buffer whose rows a bank's eight streams
shared, and run 61 the ring of 16 rows a stream that replaced it (Packet buffer
rows), each in the working build folder on 8 threads with release 1.1's
partition. Run 59 stopped after placement, where the link table's read path
had no exception yet; its slack and hold are placement's own, and its overflow
that of the global route after repair. The slack of runs 60 and 61 is the eco
stage's own, and the router left no violation.

Run 62 is run 61's top from placement on, with a hold cell between each scan
chain's AND and its ``scan_out`` port (Packet buffer rows, Run 62), in the
working build folder on 8 threads. Its slack is the eco stage's own, and the
router left no violation.

Run 63 is the release run of release 1.4: one ``make signoff`` from a clean
checkout of commit ``9e13805`` into an empty build folder (Release run,
Release 1.4). Both levels reached SIGNOFF PASS. Its top is byte for byte run
62's layout and its partition that of run 58, and its slack is the flat figure
of each level, as for run 58.

Run 64 laid out the packet buffer's row pool of each bank in the working build
folder on 8 threads (Packet buffer rows, Rows shared in a bank, run 64): the
partition from its unchanged sources and the top afresh. The top's slack is
the eco stage's own and the partition's its flat figure. Both levels' whole
sign-off runs passed on it, but not as one ``make signoff`` from a clean
checkout.

Run 65 laid out the segmenter's planned boundaries in the working build folder
on 8 threads (Packet buffer rows, Planned boundaries after discarded blocks,
run 65): the partition rebuilt byte for byte from its unchanged sources and
the top afresh. The top's slack is the eco stage's own and the partition's its
flat figure of run 64, since its layout is the same.

Run 66 is the release run of release 1.5: one ``make signoff`` from a clean
checkout of commit ``25dc214`` into an empty build folder (Release run,
Release 1.5). Both levels reached SIGNOFF PASS, and the partition's hold
margin check failed (2.66 ps against 2 ps), which is now a listed miss
(Partition hold margin, Listed misses). Its layouts are byte for byte run
65's, and its slack and hold are the flat figures of each level, the top's
hold being the worst over both modes and all corners (SS in shift).
