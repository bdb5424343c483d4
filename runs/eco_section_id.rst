Section-ID ECO runs
===================

Runs 40 to 48 built the section-ID ECO of release 1.2, and runs 47 and 49 to
51 signed it off, on the routed top of
release 1.1 (``flow/creekbed/eco_section_id.tcl``, the method in ECO record,
Section ID per stream). Each started from the same database, whose DEF and
netlist equal run 39's (``eco/section_id/start.sha256``, checked by make before
the stage), ran at 8 threads, and took about 2 minutes for the stage and 1 for
the finish. Setup is the worst at SS and hold the worst at FF over both modes,
both from the stage's own extraction. Release 1.1 reads +12.59 ps and +5.09 ps
there.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added
     - released cells resized or moved
     - setup (ps)
     - hold (ps)
     - outcome
   * - 40
     - first whole stage: buffering and repair on every net
     - 1,602
     - 81 resized, 13 moved
     - +26.68
     - +5.10
     - not adopted
   * - 41
     - released cells and unchanged nets held for repair
     - 1,453
     - 9 moved
     - +12.59
     - +3.17
     - not adopted
   * - 42
     - released cells also locked in place; hold repair free on released nets
     - 1,462
     - none
     - +12.59
     - +5.10
     - sign-off equivalence failed
   * - 43
     - scan stitching only through buffers that drive nothing else
     - 1,469
     - none
     - +12.59
     - +3.45
     - not adopted
   * - 44
     - hold repair at every end under the margin
     - 7,655
     - none
     - +12.59
     - +7.43
     - not adopted
   * - 45
     - repair in rounds, each routed and extracted again
     - 1,469
     - none
     - +12.59
     - +5.11
     - not adopted
   * - 46
     - widened gates keep their threshold voltage and are left to repair
     - 1,481
     - none
     - +12.59
     - +5.12
     - sign-off (run 47) failed on slew
   * - 48
     - rounds also repair slew and capacitance limits
     - 1,416
     - none
     - +12.04
     - +5.10
     - release 1.2

The 56 gates that the ECO widens from AO32 to AO322 keep their names and
count as resized in every run. Legalization moves 47 of them, which the frozen
table lists. The other runs moved no released cell.

Run 40
------

The first whole stage ran ``repair_design`` and the repair of setup and hold
on every net. ``repair_design`` found 68 slew and 2 capacitance violations,
all on the new nets, but also 209 long wires and 333 nets over the blocks,
and resized 156 cells. The setup repair on the routed layout resized 81
released cells and lifted the top's setup to +26.68 ps, and legalization of
its buffers moved 13 released cells by a site. The ECO should change no
released cell that it does not need, so in run 41 the released cells and every
net whose pins the patch did not change were held (``setDoNotTouch``) for
repair.

Run 41
------

Held cells were not resized, but the repair's own legalization still moved 9
of them, among them a tap cell, by a site. The hold repair also stopped at
3.17 ps (``RSZ-0064 Unable to repair all hold checks within margin``) on
``u_config_regs.cfg_src_mac[36]`` to ``[37]``, a path the ECO changed only by
putting new registers on its leaf: the held net at the end could take no
delay cell. Run 42 locked the released cells in place through every step and
freed the released nets for hold repair.

Run 42
------

No released cell moved, and the stage read +12.59 ps and +5.10 ps, but
sign-off's equivalence check against the reference netlist failed:

::

   fail registers: 211 of 20126 registers' next states differ from the synthesised
   netlist: u_config_regs.cfg_dst_mac[1], u_config_regs.cfg_dst_mac[33],
   u_config_regs.cfg_eaxc_id[113], ...

Every failing register depended on bit 1 of the configuration FIFO's read
word. The chain step after ``u_config_fifo.read_entry[1]`` runs through
``rebuffer3705``, which also drives the bit's logic. The stitching took that
buffer for the chain's path and moved its input to the new register's output,
so the bit's loads saw the new register. Run 43 follows a chain only through
buffers and delay cells that drive nothing else, and finds a chain's index by
a separate walk that may pass any buffer.

Run 43
------

Equivalence passed, but hold at FF fell to 3.45 ps at a packet buffer macro
input, ``u_message_path.u_write.write_mask[411]`` to ``wmask_in[27]`` of
``g_macro[6]``, from 7.74 ps in release 1.1. That register had been a chain
anchor, so its output lost the scan input's load and its wire was routed
again (1.5 ps), and new sinks on nearby leaves made the macro's clock 1.3 ps
later. The single repair round had seen the end above the margin on estimated
wires. Run 44 tried repairing every end under 5 ps rather than only those that
miss the margin, which added 6,204 delay cells to ends that release 1.1 left
between 0 and 5 ps in shift, and was dropped. Run 45 repairs in rounds
instead, each on the wires extracted after the last one's routing.

Run 45
------

The second round read +12.59 ps and +5.11 ps. The patched endpoints' least
setup slack fell to +26.1 ps (release 1.1: +53.5 ps), at ``write_data[979]``.
Its block leg, not the new term, set it: the widened gate was an LVT AO322x2
in place of an SLVT AO32x1, and took 54.2 ps against 31.0 ps. Two other
widened gates had been changed from SLVT to LVT by the repair.

Run 46
------

Each widened gate takes the threshold voltage of the gate that it replaces,
and repair leaves it as it is. The least patched endpoint came back to +37.1
ps. Run 47, the ECO configuration's whole sign-off on it, passed every check
but one:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst rebuffer15194/A 0.375 ns (at most 0.32),
         _084889_/Y 0.3624 ns (at most 0.32)

The three pins are on released nets of the packet buffer's write mask path,
which the ECO did not change. The router had moved them out of the way of the
new nets: ``_040859_``, 13 um from ``_084889_`` to ``rebuffer15194``, went
from 3.3 fF of wire to 28.7 fF, and its slew at SS from 55 ps to 369 ps. The
stage's rounds judged only setup and hold, so they did not see it. Run 48
counts slew and capacitance violations in each round too, and buffers the
nets that break them.

Run 48
------

The first round found two such pins and buffered them. After its routing the
second round read +2.30 ps of setup and +3.72 ps of hold and repaired again,
and the third met every aim. The patched endpoints' timing, from the stage's reports
``section_endpoints_*.rpt`` (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - point
     - least setup (ps)
     - median setup (ps)
     - least hold (ps)
   * - release 1.1
     - +53.5
     - +112.8
     - +32.3
   * - placed and buffered, released wires extracted
     - +33.9
     - +102.0
     - +37.2
   * - routed and extracted
     - +38.1
     - +95.8
     - +40.6
   * - final
     - +37.7
     - +95.5
     - +42.1

The eight least endpoints, setup at SS in ps:

.. list-table::
   :header-rows: 1

   * - ``write_data`` bit
     - release 1.1
     - placed
     - routed
     - final
   * - 464
     - +118.6
     - +71.8
     - +65.3
     - +37.7
   * - 979
     - +53.9
     - +41.1
     - +38.1
     - +38.2
   * - 723
     - +53.5
     - +41.8
     - +39.3
     - +39.4
   * - 253
     - +62.4
     - +53.1
     - +49.2
     - +49.4
   * - 477
     - +91.3
     - +33.9
     - +50.3
     - +49.8
   * - 727
     - +87.1
     - +81.7
     - +51.7
     - +51.3
   * - 1021
     - +74.5
     - +64.1
     - +53.0
     - +53.5
   * - 1015
     - +96.0
     - +87.4
     - +56.5
     - +56.0

77 of the 96 endpoints lost more than 5 ps of setup, up to 80.9 ps, and none
gained. Two causes account for them.

* On the 56 bits whose last gate was widened, the block leg passes an AO322
  in place of an AO32, which has a third stack of devices and larger inputs.
  At ``write_data[979]`` that gate takes 54 ps on an LVT AO322 against 31 ps
  on the SLVT AO32 before run 46, and the bit keeps +38.2 ps.
* On the others the worst path is now the section-ID path itself. At
  ``write_data[464]``, the largest loss, the path runs from
  ``u_config_regs.cfg_section_id[16]`` through three buffers of the
  electrical repair to the carrier multiplexer (AO222 and AO21), the new AO21
  of the header leg and the released AO221, and arrives 85 ps later than the
  block leg did in release 1.1. The new registers sit by their write decode at the
  configuration registers, and the multiplexers' outputs cross to the packet
  buffer's columns.

None of these endpoints comes within 25 ps of the top's worst setup, which
is +12.04 ps in the stage against +12.59 ps in release 1.1. In release 1.1 the patched endpoints
were not the top's worst setup endpoints (their least slack was +53.5 ps),
unlike release 1.0's +10.8 ps on which the plan's review based its fault E3.

The cells that run 48 added:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - new registers
     - 192
   * - their write decode and hold multiplexers, copied from the reference netlist
     - 469
   * - carrier and header select, carrier multiplexers, header-leg gates
     - 147
   * - buffers of the electrical and setup repair
     - 594
   * - delay cells of the hold repair
     - 14

Run 49
------

Run 49 was the ECO configuration's whole sign-off on run 48
(``make signoff-creekbed_section_id THREADS=12 SIGNOFF_FLAGS=--record``, 95
minutes). Every check passed but one:

::

   FAIL  levels       0 of 1 items passed
         fail lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL creekbed_section_id (not signed off): 29 passed; failed: levels

The partition's layout had been written again by the flow in the same build
folder after run 39's sign-off of it. Its DEF and netlist were the same bytes,
but the GDS carries the time it was written, so its checksum no longer matched
the one that the partition's own sign-off had judged. Run 50, the partition's own sign-off on that GDS (``make signoff-lane
THREADS=12``, 9 minutes), gave ``SIGNOFF PASS lane: 28 passed``, and run 51,
``signoff run signoff/creekbed_section_id.toml --only levels``, then passed
``levels``. A single whole run of the ECO's configuration that passes every
check, ``levels`` included, has not been made: it is part of the release run
of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure, ECO'd top sign-off
     - release 1.1 (run 39)
     - release 1.2 (run 49)
   * - setup at SS
     - +13.9 ps
     - +11.9 ps
   * - hold at SS, TT and FF, both modes
     - +2.9, +5.5, +2.7 ps
     - +5.0, +6.2, +2.4 ps
   * - static IR drop
     - 1.66%
     - 1.66%
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 1,416, 0, 56, 47; 3,098

No slack fell by more than 5 ps against release 1.1. The worst setup is on
the same path as released, the weight bus from
``u_config_regs.wgt_data[15]`` into ``u_lane0``, 2.0 ps later beside the new
registers. Hold at FF lost 0.3 ps.

Not checked in these runs: the ECO stage's global route reported an overflow
of 79 after the first incremental route of 1,766 nets (``GRT-0752``), which
its own passes then rerouted. The detailed router left no violation in any
run, and sign-off's routing and DRC checks judge the result.

Run 52, the release run
-----------------------

Run 52 is the release run of release 1.2 (Release run, Release 1.2): one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``1377056`` into an empty build folder. It rebuilt release 1.1's
partition and top, which matched the start checksums (``7_finish.def: OK``,
``7_finish.v: OK``), and ran the ECO stage and finish on that top. The stage's
DEF, the finished DEF and the netlist are byte for byte those of run 48, and
so are the change report and the chain report. The ECO configuration's whole
sign-off on it, the first in a build folder where the partition's GDS is the
one its own sign-off judged, gave::

   PASS  frozen       7 of 7 items passed, 550 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS creekbed_section_id: 30 passed; not applicable: antenna, rebuilt, faults, record

in 131 minutes at 8 threads. Its figures equal run 49's but for power, which
now counts the eight partitions at 19.64 mW each (450.0 mW against 292.9):
run 49 had counted them at nothing, since the partition's own sign-off record
did not match its rewritten GDS in that build folder. The static IR drop
stayed at 1.66%.

.. list-table::
   :header-rows: 1

   * - figure, ECO'd top sign-off
     - release 1.1 (run 39)
     - release 1.2 (run 49)
     - release 1.2 (run 52)
   * - setup at SS
     - +13.9 ps
     - +11.9 ps
     - +11.9 ps
   * - hold at SS, TT and FF, both modes
     - +2.9, +5.5, +2.7 ps
     - +5.0, +6.2, +2.4 ps
     - +5.0, +6.2, +2.4 ps
   * - static IR drop
     - 1.66%
     - 1.66%
     - 1.66% (11.6 mV)
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 1,416, 0, 56, 47; 3,098
     - 1,416, 0, 56, 47; 3,098

Run 53, the section-ID run on the ECO'd netlist
-----------------------------------------------

Sign-off's gate-level check runs the design file's bench runs and not the
extra ``section_id`` run. ``scripts/gate_bench.py`` builds the testbench of
the patched copy with run 52's ECO'd netlist, the partition's netlist, the
cell models and the memory models, and runs ``+test=section_id +seed=13``
from three random starts of every register and memory (seeds 1 to 3) and
from all ones, four runs side by side. These are the commands of ``make
gate-bench-creekbed_section_id`` (commit ``3ef3d2c``), run by hand on run
52's build folder while its sign-off went on::

   start random1: BENCH PASS, 992 frames checked
   start random2: BENCH PASS, 992 frames checked
   start random3: BENCH PASS, 992 frames checked
   start ones: BENCH PASS, 992 frames checked
   gate_bench: PASS, 4 starts of +test=section_id +seed=13 +cases=build/creekbed_section_id/src/tests/cases on build/creekbed_section_id/7_finish.v

It took 23.6 minutes (02:40:55 to 03:04:30 UTC), the build included.

The same runs on run 48's netlist, before the release run, gave the same
result. A first trial in the simulator's event-driven mode had not finished
one run after 11 minutes of CPU time and was stopped; the compiled build
takes under five minutes, and each run about 22 minutes on one core.
