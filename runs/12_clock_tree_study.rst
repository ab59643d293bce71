Run 12: the core clock tree
===========================

Run 11 left the core tree at 3.84 ns on core_clk and 3.97 ns on scan_clk at sign-off, against 3.5 and 3.0 ns. This
run looked for the cause on the placed database of the committed RTL (02dc0a2), by building the clock trees alone
with other settings and timing them on placement estimates at ss_100C_1v60 with the constraints' 5% late derate. Each
figure is the latest arrival at a core_clk register or macro clock pin in function mode, before the port buffers and
repairs of the clock tree stage, which add about 0.15 to 0.2 ns.

Where the time goes
-------------------

The tree builder balances every sink to the latest one: every core register arrived within 0.19 ns of the others, at
3.15 to 3.35 ns, whatever its distance from the root. The register it chose as latest, a divider flop 1.2 mm from the
mux, was reached through nine levels over 2.7 mm of wire. What sets that latency is the sinks' spread: the 18 SRAM
clock pins reach 3.4 mm from the root (port 1 pins on the north edge, port 0 pins on the west edge), while the
registers reach 2.73 mm.

.. list-table:: Tree builder, one setting changed at a time
   :header-rows: 1

   * - Setting
     - Latest arrival (ns)
     - Note
   * - as in run 11
     - 3.195
     -
   * - ``-max_skew 0.6``
     - 3.195
     - the same tree
   * - only 16- and 8-size clock buffers and inverters, clkbuf_16 root
     - 3.165
     -
   * - ``-apply_ndr half``
     - 3.136
     -
   * - ``-max_slew 0.35``
     - 2.978
     - 340 ps at registers, over what 150 ps at typical allows
   * - port 1 clock pins off the tree
     - 2.966
     -
   * - every macro clock pin off the tree
     - 2.768
     -

With the macro pins off the tree, no setting of the tree builder did better than its default:

.. list-table:: Registers only
   :header-rows: 1

   * - Setting
     - Latest arrival (ns)
   * - default
     - 2.768
   * - ``-sink_clustering_size 16 -sink_clustering_max_diameter 60``
     - 2.938
   * - ``-sink_clustering_size 40 -sink_clustering_max_diameter 150``
     - 2.882
   * - ``-distance_between_buffers 400``
     - 3.390
   * - ``-distance_between_buffers 1000``
     - 2.862
   * - ``-max_slew 0.35 -max_sink_slew 0.25``
     - 3.289
   * - ``-no_inverters``
     - 3.653
   * - two inverters to the registers' centre, the tree from there
     - 3.504

Two distributions drawn by script were slower than the tree builder: a spine up the middle with ribs every 390 um and
26 local trees at taps reached 5.07 ns with clkbuf_16 nodes and 4.05 ns with clkinv_16 nodes before any balancing,
because a spine node that drives the next node, two ribs and its taps takes 0.4 to 0.6 ns. At ss a clkbuf_16 takes
0.38 ns into 0.1 pF and a clkinv_16 0.19 ns, so an inverter line of 800 um stages runs at about 0.3 to 0.4 ns a
millimetre; the registers' 2.73 mm reach, the mux and port buffer (about 0.55 ns) and two leaf levels (about 0.5 ns)
put a balanced register tree near 2.7 ns on these estimates, where the tree builder is.

Tying the unused port 1 clocks low was rejected: check_setup then finds nine unclocked register pins and 18
unconstrained endpoints (the port 1 address and select pins), and the sign-off command's check of constraints asks
for a clean check_setup. That variant was timed in the flow only, not run through sign-off.

What was taken
--------------

The macro clock pins are taken off the core tree before it is built, and each is driven from the tree's root cell by
its own line of inverters, at most 800 um a stage and as many as keep the clock's polarity, with delay cells ahead of
its last inverter until its arrival is within reach of the registers' mean (``flow/cts.tcl``). Hanging the lines on
nets inside the tree instead slowed every register by 0.08 to 0.38 ns, as their first inverters loaded the tree's
upper nets, and hanging them on the mux output slowed the mux by 0.3 ns.

.. list-table:: Clock tree stage and the flow's extraction after the ECO stage, ss_100C_1v60
   :header-rows: 1

   * - Build
     - core_clk latest (ns)
     - scan_clk latest, four trees (ns)
     - scan_clk skew (ns)
   * - run 11 scripts, placement estimates
     - 3.345
     - 3.475
     - 0.243
   * - run 11 scripts, extracted
     - 3.676
     - 3.803
     - 0.588
   * - macro lines aimed 0.15 ns late, extracted
     - 3.240
     - 3.368
     - 0.367
   * - the same with ``-apply_ndr half``, extracted
     - 3.198
     - 3.324
     - 0.427
   * - macro lines aimed at the mean, finer padding (850b6d9), placement estimates
     - 2.968
     - 3.157
     - 0.343

The non-default rule gained 0.04 ns and the same build's setup slack fell from +0.894 to +0.399 ns, so it was not
taken.

Ahead of the tree
-----------------

The mux2_4 of the core mux took 0.32 ns into the tree's root inverter, and scan_clk reached it through a clkbuf_16,
0.13 ns later than core_clk through its buf_4 port buffer. The flow now makes the core mux a mux2_8 and gives scan_clk
a buf_4 into it (17b0035): on placement estimates the registers' mean arrival at the tree fell from 2.756 to 2.624 ns,
core_clk's latest from 2.968 to 2.841 ns and scan_clk's from 3.157 to 2.942 ns.

Small cells in the tree
-----------------------

On the extracted build of 17b0035 the latest registers were engine flops at 3.17 ns behind a clkinv_2 leaf, while the
registers' mean was 3.02 ns: the tree builder balances branches with the sizes 1 and 2, and those slow down most on
routed wire. Without them (``-buf_list`` of sizes 4 to 16):

.. list-table:: Flow's extraction after the ECO stage, ss_100C_1v60
   :header-rows: 1

   * - Build
     - core_clk latest (ns)
     - scan_clk latest (ns)
     - scan_clk skew (ns)
   * - 17b0035
     - 3.101
     - 3.170
     - 0.440
   * - without sizes 1 and 2
     - 3.056
     - 3.129
     - 0.320

That build, with a slew margin of 15% on repairs, passed the sign-off command's electrical, slack and clocks checks
(``--only``; setup +0.550 ns, hold +0.143 ns, clock slew 145.1 ps at typical against 150), and the own clock check on
its parasitics read core_clk 2.781 to 3.243 ns, scan_clk 2.854 to 3.315 ns with 0.462 ns of skew. The registers'
latest arrival, not the macros', sets both.

With the macro pins off the tree and sizes 4 to 16, a slew aim of 0.20 ns gave 2.846 ns on estimates against 2.856 ns
at 0.25 ns, with the largest register slew at ss 165 ps against 226 ps, so the aim moved to 0.20 ns for the typical
corner's 150 ps limit.
