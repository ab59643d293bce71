Run 18: causes of the setup repair cells
========================================

The routed layout of run 16 holds 13,714 buffers named as setup repair buffers (``rebuffer`` and ``split``) and 4,273
rebuilt or cloned gates (``remap`` and ``clone``), 106,295 um2 together in the cell classes table. We sorted them by
the stage that inserted them and by the net that they serve, on run 16's routed database (dd92a3b), with
``make repair-causes repair-causes-test`` and ``BUILD`` and ``SIGNOFF_OUT`` set to run 16's build and sign-off output.
The scripts are ``scripts/repair_causes.tcl``, ``scripts/place_replay.tcl`` and ``scripts/instance_names.tcl``, driven
by ``mk/causes.mk``.

- A cell belongs to the first stage database that holds its name (place, cts, route, eco, finish).
- To split the placement stage, ``flow/place.tcl`` was replayed on run 16's power grid database up to and including its
  global placement, with seed 1 and eight threads as in run 16. The replay's two repair_design lines equal run 16's,
  so its instance names stand for run 16's global placement:

  .. code-block:: text

     [INFO GPL-0107] Timing-driven: repair_design delta area: 82686.803 um^2 (+14.98%)
     [INFO GPL-0107] Timing-driven: repair_design delta area: 3972.560 um^2 (+0.63%)

- A buffer is traced up through the buffers of the layout steps (setup repair, design repair, hold, antenna, port) to
  the first other driver, and that driver's tree down to every sink that is no such buffer. This is the original net.
  A rebuilt gate is the driver of its own original net.
- For each original net the worst setup path through its driver pin was timed at ss_100C_1v60 with the sign-off SPEF,
  function mode, propagated clocks. A path is classed as wire where wires, buffers and inverters take at least 50% of
  its data path delay (startpoint pin to endpoint, the launch clock to output delay left out), and as logic depth
  otherwise.

The whole chain took about 40 s: 17 s of global placement in the replay, six lists of names, and 25 s of analysis at four
threads. The test renames one repair buffer in the timer's copy of the database and must fail on a cell in no stage
database. It did:

.. code-block:: text

   REPAIR CAUSES FAIL: 1 setup repair cells are in no stage database, such as
     rebuffer900001 (sky130_fd_sc_hd__inv_1)

Results
-------

The cells sit on 10,595 original nets.

.. list-table:: Cells by the stage that inserted them
   :header-rows: 1

   * - Stage
     - Buffers
     - Rebuilt gates
     - Cells
   * - Timing-driven global placement
     - 10,549
     - 0
     - 10,549
   * - Placement repair
     - 2,890
     - 4,273
     - 7,163
   * - Post-tree repair
     - 275
     - 0
     - 275
   * - Route stage
     - 0
     - 0
     - 0
   * - Total
     - 13,714
     - 4,273
     - 17,987

.. code-block:: text

   By driver block, unit and the next instance level (10 of 25 rows)
     Block              Nets  Buffers  Rebuilt  Cells  Global placement  Placement repair  Post-tree
     u_engine           2267     3633      855   4488              2509              1911         68
     u_engine/u_update  1925     1350     1297   2647               782              1827         38
     u_engine/u_mult    1249     1119      640   1759               898               852          9
     u_code_gen         1019     1137      250   1387               967               414          6
     u_correlator       1062      947      429   1376               759               606         11
     top                 416     1093       49   1142               930               202         10
     u_nco               810      448      505    953               362               581         10
     port                 15      897        0    897               820                40         37
     u_capture           281      749       27    776               618               143         15
     u_ring_l5           293      632        0    632               552                75          5

   By driver unit -> sink units (15 of 193 rows)
     Units                             Nets  Buffers  Rebuilt  Cells  Global placement  Placement repair  Post-tree
     u_engine -> u_engine              5177     5367     2787   8154              3660              4393        101
     u_code_gen -> u_code_gen          1436     1437      383   1820              1237               573         10
     u_correlator -> u_correlator       894      645      429   1074               543               520         11
     u_nco -> u_nco                     755      365      505    870               296               566          8
     port -> 20 units                     1      866        0    866               805                24         37
     u_ring_l5 -> u_ring_l5             161      452        0    452               399                48          5
     top -> top                         240      330       40    370               249               117          4
     top -> 13 units                      1      345        0    345               342                 0          3
     u_scheduler -> u_scheduler         148      212       28    240               162                73          5
     u_result -> u_result               183      176       59    235               162                72          1
     u_capture -> u_capture+u_ring_l5    32      189        0    189               166                21          2
     u_engine -> u_engine+u_nco          50      165        0    165               120                44          1
     u_ring_l5 -> top+u_ring_l5         117      164        0    164               145                19          0
     u_capture -> u_capture              95      129       26    155               112                40          3
     u_ring_l1 -> u_ring_l1              57      127        0    127                99                22          6

   By fanout, sinks that are no buffer
     Fanout  Nets  Buffers  Rebuilt  Cells  Global placement  Placement repair  Post-tree
     1       5337     2706     3280   5986              2167              3785         34
     2-4     2646     2843      752   3595              2133              1355        107
     5-24    2128     4077      162   4239              3034              1138         67
     25-100   434     1933       70   2003              1380               607         16
     >100      50     2155        9   2164              1835               278         51

   By net length, half-perimeter of driver and sinks (um)
     Length    Nets  Buffers  Rebuilt  Cells  Global placement  Placement repair  Post-tree
     <100      6140     2403     3897   6300              2095              4145         60
     100-300   1893     2284      210   2494              1788               689         17
     300-1000  1908     4825      155   4980              3258              1647         75
     >1000      654     4202       11   4213              3408               682        123

   By class
     Class        Nets  Buffers  Rebuilt  Cells  Global placement  Placement repair  Post-tree
     wire         1985     4491      244   4735              3497              1138        100
     logic depth  8607     8317     4029  12346              6212              5996        138
     untimed         3      906        0    906               840                29         37

   Slack of the worst path through each driver pin (ns)
     Slack    Nets  Buffers  Rebuilt  Cells  Global placement  Placement repair  Post-tree
     <0          0        0        0      0                 0                 0          0
     0-0.5       0        0        0      0                 0                 0          0
     0.5-1     272      464      137    601               319               268         14  ####
     1-2      5345     4542     3104   7646              3328              4246         72  ########################################
     2-4      3073     4150      754   4904              3290              1546         68  ##########################
     4-8      1442     2670      255   2925              1981               877         67  ################
     >=8       460      982       23   1005               791               197         17  ######
     untimed     3      906        0    906               840                29         37  #####

   Nets with the most setup repair cells
     Driver pin                          Fanout  HPWL um  Routed um  Cells  Slack        Class
     scan_en                               8598     3890     179171    866      -      untimed
     _05111_/X                             3678     3842      60273    345  2.253         wire
     u_result/_0884_/Y                      552     2065      11088     60  1.617         wire
     u_engine/remap25087/Y                  412     2320      11401     53  3.385  logic depth
     u_engine/p0_read_d$_DFF_PN0_/Q         113      636       4246     48  5.373         wire
     u_correlator/s2_valid$_DFF_PN0_/Q      291      826       5264     36  4.993         wire
     _07245_/LO                             286     4412      13461     35      -      untimed
     u_correlator/_06375_/Y                 292      806       4780     30  0.911  logic depth
     u_engine/_09180_/Y                     225     1818       5961     29  1.160  logic depth
     u_engine/remap24656/Y                  223     2136       7419     29  2.098         wire
     u_engine/vis_start$_DFF_PN0_/Q         248     1395       5409     28  6.720  logic depth
     u_correlator/_07566_/X                 319      924       6920     28  4.993         wire
     u_engine/_07463_/Y                     289     1853       5019     27  1.425  logic depth
     u_nco/stage_a_active$_DFFE_PN0P_/Q     250      889       3621     27  6.704         wire
     u_engine/p1_read_d$_DFF_PN0_/Q          70      584       1032     24  5.263         wire

What the numbers say
--------------------

Most of the cells named as setup repair buffers are not from setup repair. 10,549 of the 13,714 buffers (77%) were
inserted by repair_design inside the timing-driven global placement, which names its buffers as the setup repair
does. The replay holds 14,299 of them, and 10,556 were still in the placement database after the placement stage's
repair_timing, which removed 4,198 buffers in all. These buffers follow wide and long nets: 6,666 of them lie on nets
over 300 um, and 3,215 on the 484 nets with more sinks than the max_fanout of 24. The row "Setup repair buffers" of the
cell classes table therefore counts mostly a design repair made on placement estimates.

The placement stage's repair_timing made all 4,273 rebuilt gates and 2,890 buffers, most of them on short nets of one
sink (4,145 of its 7,163 cells on nets under 100 um). This is restructuring of deep cones. The engine's update
pipeline (``u_engine/u_update``, 1,827 cells from this step), the NCO (581) and the correlator (606) lead. The
routed database holds 275 of the 313 buffers of the post-tree repair, and the route stage added none.

By the path rule, 12,346 cells (69%) serve paths that are mostly logic and 4,735 serve paths that are mostly wire.
Grouped from the per-net CSV, the engine's multiplier (``u_engine/u_mult``) holds 1,759 cells on 1,249 nets with a
median half-perimeter of 18 um and a median fanout of one, and only 3 of those nets are wire paths. Its repair follows the depth of
the partial-product array (a median of 16 logic stages on the worst path through each driver), not long nets. The
correlator's adder trees show the same: the worst path through ``u_correlator/_06375_/Y`` (30 cells, +0.911 ns, the
least slack of the 15 nets above) runs through five full-adder carry stages and 16 logic stages in all. The
correlator's wire paths are its stage enables, such as ``s2_valid`` with 291 sinks.

The sample word does not add repair cells by its fan-out to the taps. Of the reader's nets into the correlator, which
carry ``grp_samples``, one holds repair cells (``tag_out[3]``, 9 sinks, 4 cells). The reader's nets hold 35 repair
cells in all and none has more than 11 sinks, under the max_fanout of 24.

The spread of the layout shows in the long nets: 654 nets over 1 mm carry 4,213 cells, 3,408 of them from global
placement. The two widest trees reach every unit: ``scan_en`` (8,598 sinks, 866 cells, 179 mm of routed wire) and the
core reset behind its scan-mode gate (``_05111_``, 3,678 sinks, 345 cells). Both constraint files hold scan_en
constant, so its 866 cells, and the 35 on the tie-low net ``_07245_``, serve no timed path at all.

Every served path keeps at least +0.699 ns at sign-off, and 7,646 cells (43%) lie on paths of 1 to 2 ns slack.

Not checked
-----------

- The class describes each path as routed, after the repair. A net whose buffers took out most of its wire delay can
  now read as logic depth. No timing without the repair cells was made, so the figures do not say which cells the
  paths need.
- Shift mode and the fast corner were not timed. The worst path through a driver can belong to another net's repair.
- The stage of a cell rests on its name. A later stage that reused the name of a removed cell would have its cell
  counted to the earlier stage.
- The trees also contain 867 buffers of other layout steps (design repair, hold, antenna, port), which are passed by
  the walk and counted in the per-net CSV only.
- The replay ran global placement on eight threads, as run 16 did, against the four threads of the other own scripts.
