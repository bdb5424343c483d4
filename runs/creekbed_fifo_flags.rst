Top level on the complete RTL: one unbounded crossing
=====================================================

With the combiner, message path and configuration path all in place and
``scan_en`` held low in the functional mode, the top's placement (``make
place-creekbed``) failed on a single core_clk endpoint. All timing is at SS
with ideal clocks and placement parasitics::

    Startpoint: u_config_fifo.entry_last[1]$_DFFE_PP_ (... clocked by eth_clk)
    Endpoint: u_config_fifo.in_message$_DFFE_PP_ (... clocked by core_clk)
    [WARNING STA-1010] clocks core_clk and eth_clk have no common period in reach.
                               -182.56   slack (VIOLATED)

The end-of-message flags of the configuration FIFO are written on eth_clk
and read on core_clk, like the FIFO's entries, only once the committed write
pointer has passed its synchronizer. The constraints bounded the entries but
not the flags, so the timer paired the two unrelated clocks' edges. The flags
now take the same ``set_max_delay`` and ``set_false_path -hold`` as the
entries, with the reason above the command in ``constraints/creekbed_func.sdc``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (run 9)
   * - core_clk WNS (ps)
     - -182.6
     - 17.0
   * - failing core_clk endpoints
     - 1
     - 0
   * - lane_clk WNS (ps)
     - 870.2
     - 870.2
   * - eth_clk WNS (ps)
     - 989.2
     - 1,008.1
   * - global-route overflow after extra iterations
     - 0
     - 0

The next worst core_clk paths are the combiner tree's final adders
(``u_beam_combine.u_tree.sum``), mapped as ripple chains of about a dozen
``MAJx2`` cells, with 17 ps to spare. They are the first to watch once the
clock tree adds skew. The die holds the top's own cells in its north-east
quarter and leaves the north-west empty (1.8% of the die is above full
routing capacity, beside the packet buffer's pin edges); the outline is kept
at the plan's first try, 512 x 320 um, until the partitions' size is final.
