Recovered layout of the four-lane derivative
============================================

Release 1.3's derivative signs off with 8,209 hold buffers, 9.08% of its
90,404 placed cells, and its clock tree uses BUFx12f at every level (run
020). This run rebuilds the clock tree, the repairs and the routing on 1.3's
placement, as the configuration ``brocket_rdoq_4lane-recovered``
(``signoff/brocket_rdoq_4lane_recovered.toml``, ``recovered/``), and keeps
1.3's netlist, outline, pins, macros, grid, spares and chains. The layout
was built at commit ``18151b5`` and is the one that ``runs/release_1_4.sha256``
records (DEF ``f4553dc2...``).

Flow-to-sign-off hold difference
--------------------------------

``make four-lane-hold-difference`` times 1.3's routed layout in the router
as the flow's last hold repair saw it, with both corners loaded and one
extraction, and joins each endpoint with sign-off's hold slack. Over the
endpoints below 30 ps at sign-off, the flow reads hold better than sign-off
by at most:

.. code-block:: text

   difference SS 2.0
   difference TT 0.0 (the router reads every thin endpoint worse, by at least 2.69 ps)
   difference FF 5.0

At FF the SRAM inputs set it (4.96 ps); flops' D and SI pins differ by at
most 3.44 and 3.21 ps. Most of the difference comes from the extraction,
which reads a median 16.5% more capacitance per net than sign-off's. The
cut resistances, sign-off's own Liberty copies and the case analysis of
``scan_en`` move no endpoint below 30 ps. The hold repair's margin is
therefore the flow's 3 ps plus 5 ps, 8 ps, applied once on extracted wires.

Clock tree
----------

Each idea was judged at the tree stage with the flow's own estimate of
clock power (slow corner, default activity). 1.3's tree reads 9.97 mW
there, with 2,027 BUFx12f, 350.7 to 371.8 ps of insertion and 21.1 ps of
skew. Every trial keeps a BUFx12f root and sizes the levels between by load
from BUFx4f, BUFx6f, BUFx8 and BUFx12f.

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 20 10 18

   * - trial
     - cluster drivers, slew aim
     - tree cells
     - insertion
     - skew
     - clock power
   * - a
     - the library's choice, none
     - 2,335
     - 306.7 to 324.6 ps
     - 17.9 ps
     - 9.24 mW
   * - b
     - the library's choice, 50 ps
     - 2,137
     - 291.7 to 313.9 ps
     - 22.2 ps
     - 8.95 mW
   * - f
     - BUFx4f, none
     - 2,958
     - 300.7 to 321.1 ps
     - 20.4 ps
     - 9.40 mW
   * - g
     - BUFx6f, none
     - 2,352
     - 302.3 to 323.5 ps
     - 21.2 ps
     - 9.16 mW
   * - h
     - BUFx8, none
     - 2,304
     - 298.5 to 324.7 ps
     - 26.2 ps
     - 9.27 mW
   * - i
     - BUFx6f, 50 ps
     - 2,075
     - 284.8 to 321.1 ps
     - 36.2 ps
     - 8.76 mW
   * - j
     - BUFx4f, 50 ps
     - 2,147
     - 281.1 to 320.0 ps
     - 38.8 ps
     - 8.81 mW
   * - k (taken)
     - BUFx8, 50 ps
     - 1,850
     - 279.8 to 316.3 ps
     - 36.5 ps
     - 8.56 mW
   * - l
     - clock gates drive their registers, BUFx6f
     - 1,321
     - 335.2 to 412.6 ps
     - 77.4 ps
     - 8.75 mW

Without a cluster driver named, the tree builder drives most clusters with
BUFx12f whatever the list holds. The slew aim of 50 ps lets it fill larger
clusters, so fewer and smaller cells drive them. Trial l, with the 1,292
clock gates of 9 to 16 registers as leaves, left a 64-register gate with
356 ps of slew and was dropped. Trial k has the least clock power and the
fewest cells, and its skew is within the tree's 40 ps limit.

Its levels as built, with the cells by master and the worst slew:

.. code-block:: text

   clock level  1: 1 BUFx12f; slew 21.4
   clock level  2: 1 BUFx12f; slew 43.1
   clock level  3: 4 ICGx1, 1 BUFx12f, 1 BUFx8; slew 41.3
   clock level  4: 5 BUFx12f, 2 BUFx8, 5 BUFx4f; slew 66.1
   clock level  5: 18 BUFx12f, 3 BUFx6f, 12 BUFx8, 4 BUFx4f, 2 ICGx1; slew 96.2
   clock level  6: 80 BUFx6f, 12 ICGx2, 44 BUFx12f, 92 BUFx4f, 7 BUFx8; slew 79.7
   clock level  7: 1172 ICGx2, 159 BUFx8, 20 BUFx12f, 128 BUFx4f; slew 51.8
   clock level  8: 1039 BUFx12f, 139 BUFx8, 115 ICGx2, 4 BUFx4f; slew 51.6
   clock level  9: 80 BUFx12f, 17 BUFx8; slew 28.6

SRAM clocks
-----------

Each SRAM's clock pins are taken off before the tree is built and hung on a
BUFx8 of their own, fed from a net of the tree below the SRAM's lane gate.
Every net on the way from the gate's first buffer down to the SRAM's
nearest register is tried, latest first, with both corners loaded. The tap
taken is the latest one that leaves at most four SRAM inputs under a hold
aim of 10 ps, while setup into and out of the SRAM stays above 150 ps and
hold out of it above 40 ps. A first version that allowed the gate's own
output put lane 2's rate table on the ICGx1 and slowed that lane's whole
tree by 146 ps, so the gate's output is not a candidate.

All twelve SRAMs take the first buffer below their gate, the earliest tap
allowed. ``make recovered-sram-report`` times each SRAM on sign-off's
parasitics, against the mean of its port registers (the registers that
launch into it or capture from it):

.. list-table:: Worst over the twelve SRAMs, ps
   :header-rows: 1
   :widths: 10 14 20 14 14 14 14

   * - corner
     - layout
     - earlier than its registers
     - setup in
     - hold in
     - setup out
     - hold out
   * - SS
     - 1.3
     - -34.1 to -24.4
     - 727.8
     - 66.5
     - 744.0
     - 181.0
   * - SS
     - recovered
     - +44.1 to +77.3
     - 720.3
     - 60.7
     - 829.4
     - 78.3
   * - TT
     - 1.3
     - -23.7 to -15.2
     - 822.8
     - 33.7
     - 768.8
     - 180.5
   * - TT
     - recovered
     - +32.0 to +56.5
     - 813.1
     - 26.3
     - 828.8
     - 106.5
   * - FF
     - 1.3
     - -18.1 to -10.0
     - 875.8
     - 13.8
     - 781.4
     - 180.2
   * - FF
     - recovered
     - +25.3 to +45.6
     - 865.3
     - 5.6
     - 825.7
     - 122.1

Per SRAM, in ps, with the clock and the registers' mean arrival midway
between early and late, as sign-off's own (from
``build/four_lane_recovered/sram_report/summary.txt``; ``early by`` is
positive when the SRAM is clocked before its port registers):

.. code-block:: text

   SS
   sram              layout        clock  registers  early by  setup in  hold in  setup out  hold out  count
   lane0 coef_buf    1.3           356.2      327.4     -28.8     756.8     66.5      760.0     182.9    266
                     recovered     224.7      273.3      48.6     748.6     61.8      835.4     112.9    266
   lane0 cost_rec    1.3           356.3      327.2     -29.1     767.3     68.2      744.0     197.8    117
                     recovered     222.4      273.8      51.4     755.8     64.1      834.6     110.6    117
   lane0 rate_table  1.3           358.9      327.8     -31.2     746.6     78.5      747.6     188.4    142
                     recovered     238.9      287.6      48.7     793.5     63.1      829.4     106.4    142
   lane1 coef_buf    1.3           356.7      330.7     -25.9     758.1     67.8      759.7     181.0    266
                     recovered     218.6      277.6      59.0     731.3     70.2      846.2      93.3    266
   lane1 cost_rec    1.3           352.2      327.7     -24.4     749.4     68.8      749.0     191.3    117
                     recovered     218.4      276.3      57.9     761.3     71.7      833.2     103.3    117
   lane1 rate_table  1.3           352.5      327.8     -24.7     754.2     70.8      764.6     184.3    142
                     recovered     235.4      290.1      54.7     796.6     61.9      846.3      99.7    142
   lane2 coef_buf    1.3           361.6      327.6     -34.0     744.0     70.3      750.9     195.9    266
                     recovered     206.0      281.6      75.6     720.3     82.9      866.7      78.3    266
   lane2 cost_rec    1.3           356.2      326.9     -29.2     757.9     68.6      746.0     192.5    117
                     recovered     209.5      286.7      77.3     736.6     87.7      848.9      81.1    117
   lane2 rate_table  1.3           355.9      327.5     -28.5     759.4     72.6      756.9     189.4    142
                     recovered     226.2      299.8      73.5     770.6     77.6      861.4      83.6    142
   lane3 coef_buf    1.3           359.9      325.8     -34.1     727.8     69.6      747.3     188.6    266
                     recovered     218.8      277.2      58.3     746.3     70.9      852.2     101.1    266
   lane3 cost_rec    1.3           353.1      324.0     -29.1     734.3     69.3      759.8     192.0    117
                     recovered     215.8      277.6      61.8     755.6     74.5      852.7     100.4    117
   lane3 rate_table  1.3           355.4      325.8     -29.6     738.7     84.3      752.8     185.3    142
                     recovered     232.8      276.9      44.1     781.3     60.7      832.3     111.0    142

   TT
   sram              layout        clock  registers  early by  setup in  hold in  setup out  hold out  count
   lane0 coef_buf    1.3           263.1      244.4     -18.7     841.1     33.7      783.3     181.4    266
                     recovered     167.9      201.4      33.5     834.6     26.7      833.0     133.0    266
   lane0 cost_rec    1.3           263.0      244.3     -18.7     847.0     35.1      768.8     193.4    117
                     recovered     165.4      202.8      37.3     836.7     28.7      831.0     129.5    117
   lane0 rate_table  1.3           265.5      242.6     -22.9     834.6     39.1      769.4     188.7    142
                     recovered     176.4      210.8      34.4     865.4     26.6      829.8     128.4    142
   lane1 coef_buf    1.3           263.6      246.8     -16.9     842.3     34.5      782.4     180.5    266
                     recovered     161.8      204.3      42.5     821.4     31.7      842.5     119.1    266
   lane1 cost_rec    1.3           259.4      244.2     -15.2     834.8     35.7      772.1     189.8    117
                     recovered     161.7      204.1      42.3     844.9     34.7      828.8     123.5    117
   lane1 rate_table  1.3           259.5      242.8     -16.7     839.3     36.7      786.0     185.2    142
                     recovered     173.1      212.0      38.9     869.3     26.7      842.9     125.5    142
   lane2 coef_buf    1.3           266.9      244.0     -22.9     834.7     36.0      776.8     192.1    266
                     recovered     150.8      205.6      54.8     813.1     43.4      859.3     106.5    266
   lane2 cost_rec    1.3           262.4      243.9     -18.5     841.5     35.5      770.7     189.8    117
                     recovered     154.1      210.5      56.5     826.1     46.7      840.4     108.0    117
   lane2 rate_table  1.3           262.8      242.6     -20.1     845.3     37.4      779.3     189.2    142
                     recovered     165.3      218.5      53.3     849.0     38.9      853.7     112.8    142
   lane3 coef_buf    1.3           265.4      241.6     -23.7     822.8     35.2      773.9     187.6    266
                     recovered     162.0      203.0      41.0     832.7     32.5      846.4     121.5    266
   lane3 cost_rec    1.3           259.7      240.9     -18.8     825.0     35.7      782.4     189.8    117
                     recovered     158.9      204.2      45.3     839.6     36.1      847.0     122.0    117
   lane3 rate_table  1.3           261.5      239.9     -21.6     829.3     44.5      775.3     187.8    142
                     recovered     170.3      202.3      32.0     856.5     26.3      831.1     133.6    142

   FF
   sram              layout        clock  registers  early by  setup in  hold in  setup out  hold out  count
   lane0 coef_buf    1.3           210.7      197.6     -13.1     887.4     13.8      795.7     180.2    266
                     recovered     136.0      161.6      25.6     884.2      6.5      831.0     144.8    266
   lane0 cost_rec    1.3           210.5      197.6     -12.9     890.7     14.6      782.4     189.2    117
                     recovered     133.6      163.3      29.7     883.1      8.5      828.5     140.8    117
   lane0 rate_table  1.3           212.7      194.6     -18.1     883.1     15.5      781.4     188.6    142
                     recovered     141.5      168.1      26.6     907.5      5.6      829.7     140.7    142
   lane1 coef_buf    1.3           211.5      199.7     -11.8     891.1     14.4      794.0     181.7    266
                     recovered     130.0      163.7      33.7     873.6      9.4      839.5     134.4    266
   lane1 cost_rec    1.3           207.4      197.4     -10.0     883.2     14.6      784.4     186.7    117
                     recovered     130.0      163.9      33.9     892.6     13.4      825.7     135.4    117
   lane1 rate_table  1.3           207.2      195.1     -12.1     887.1     15.7      796.7     185.6    142
                     recovered     138.3      168.5      30.2     910.5      6.3      840.0     137.7    142
   lane2 coef_buf    1.3           213.3      196.8     -16.5     884.3     14.4      790.3     188.4    266
                     recovered     119.9      163.9      44.0     865.3     20.6      853.9     122.1    266
   lane2 cost_rec    1.3           209.3      196.8     -12.5     888.0     14.6      783.7     186.9    117
                     recovered     123.0      168.6      45.6     872.4     23.3      834.9     122.9    117
   lane2 rate_table  1.3           210.0      194.5     -15.5     893.0     15.6      790.8     188.0    142
                     recovered     131.3      173.7      42.4     893.4     16.7      849.1     126.9    142
   lane3 coef_buf    1.3           212.4      194.7     -17.7     875.8     14.3      787.9     186.2    266
                     recovered     130.3      162.0      31.7     882.8     10.6      842.3     134.3    266
   lane3 cost_rec    1.3           207.7      194.5     -13.2     876.0     15.4      794.1     186.7    117
                     recovered     127.5      163.4      36.0     888.1     13.7      843.0     135.1    117
   lane3 rate_table  1.3           209.1      191.7     -17.3     881.4     20.0      787.0     188.0    142
                     recovered     135.8      161.1      25.3     901.0      6.4      829.8     145.3    142


The hold slacks into the SRAMs include the hold cells of each layout: 1.3's
5,043 buffers on SRAM inputs against 148 cells now.

Repair
------

Setup is repaired at the tree and on global routes to 25 ps, with SLVT
swaps allowed. Hold is not repaired before detailed routing. After it, the
layout is extracted, the extraction is read for each corner, and hold is
repaired once to 8 ps. Before that repair the flow read -78.6 ps at SS and
-44.9 ps at FF, from 1,716 endpoints below 8 ps at FF (974 scan inputs, 504
flop D pins, 140 SRAM inputs and 98 ends fed from ports) and 163 at SS,
most of those from ``coef_data`` and ``scan_in`` ports.

The router's repair also pads ends that already meet its margin. On the
first routed trials, which let it, it added 3,561 to 4,096 cells on the
trees of trials a, g, b and k. The layout taken pads only the ends that
miss the margin:

.. code-block:: text

   hold slow: -78.58 ps      (extraction after detailed routing)
   hold fast: -44.93 ps
   1716 endpoints below the margin, 1760 hold cells added, 3493 nets rerouted
   hold slow: 13.26 ps       (extraction after the rerouting)
   hold fast: 7.76 ps

No later pass was needed, since no end read below 5 ps. The kit's delay
cells are allowed in this repair. The platform's dont-use list bars every
``*xp*`` cell as too weak to drive, but a hold cell drives one pin next to
it, and the HB cells are the kit's own standard cells, which the router's
and sign-off's rule checks take as any other. The repair took 1,499
HB1xp67, 149 HB2xp67, 57 HB3xp67 and 53 HB4xp67, and 31 BUFx2 and BUFx4
came from the repairs before routing. The 1,789 hold cells stand at 1,757
points, of which 1,728 hold one cell and none more than three.

Sign-off
--------

``signoff run signoff/brocket_rdoq_4lane_recovered.toml --record`` in the
working build at commit ``18151b5`` (the layout's scripts were committed
with it) took 37 minutes:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 486 s
   PASS  slack        36 of 36 items passed, 1001 s
   PASS  power        3 of 3 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1908 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brocket_rdoq_4lane-recovered: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.3 (run 020)
     - recovered
     - target
   * - hold cells (buffers and delay cells of repair)
     - 8,209
     - 1,789
     - at most 3,000
   * - placed cells
     - 90,404
     - 84,912
     - at most 86,000
   * - workload power, sign-off's estimate
     - 89.29 mW
     - 87.22 mW
     - at most 88.3 mW
   * - setup, func, SS / TT / FF
     - +29.8 / +219.9 / +282.8 ps
     - +48.7 / +214.5 / +281.9 ps
     - +25 ps or more at SS
   * - hold, FF / TT / SS, both modes
     - +7.5 / +11.7 / +21.0 ps
     - +5.6 / +10.7 / +13.6 ps
     - 0 ps or more
   * - setup, shift, SS
     - +1,041.4 ps
     - +1,043.0 ps
     - 0 ps or more
   * - port budgets (flow's timer at SS, share left)
     - ``cost_ready`` +97.6 ps, least
     - ``cost_ready`` +96.7 ps, least
     - 0 ps or more
   * - SLVT share
     - 5.6%
     - 8.3%, 7,022 of 84,912
     - at most 32%
   * - static drop, worst rail
     - 2.23% (15.6 mV)
     - 2.22% (15.5 mV)
     - at most 3%
   * - routing
     - M2 to M7, 0 violations
     - M2 to M7, 0 violations
     - M1 to M7
   * - throughput on 32x32 TUs
     - 0.920
     - 0.920
     - at least 0.9
   * - die area
     - 43,401 um2
     - 43,401 um2
     - at most 43,402 um2
   * - utilization, routed
     - 54.94%
     - 53.49%
     -
   * - cell area
     - 15,652 um2
     - 15,022 um2
     -
   * - wire length
     - 547,132 um, 824,677 vias
     - 549,730 um, 805,491 vias
     -
   * - clock mean arrival, SS / TT / FF
     - 327.0 / 242.0 / 194.2 ps
     - 281.8 / 205.5 / 163.3 ps
     -
   * - skew at the registers; port registers off the mean
     - 22.3 ps; 10.0 ps
     - 49.4 ps; 22.4 ps
     - port registers at most 55.6 ps
   * - worst clock slew
     - 26.2 ps
     - 34.0 ps
     -

``make recovered-power-share`` splits the power by group from both runs'
per-instance power and checks the sums against each report. The clock tree
gives most of the saving. The removed cells' own power in run 020 was
0.51 mW for the 8,209 hold buffers and 9.51 mW for the 2,027 tree buffers.

.. list-table:: Workload power by group, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - 1.3 cells
     - 1.3
     - recovered cells
     - recovered
   * - clock tree buffers
     - 2,027
     - 9.505
     - 1,850
     - 7.872
   * - clock gates
     - 1,305
     - 1.002
     - 1,305
     - 1.006
   * - SRAM clock buffers
     - 16
     - 0.199
     - 12
     - 0.211
   * - hold cells
     - 8,209
     - 0.510
     - 1,789
     - 0.048
   * - flops
     - 22,504
     - 13.572
     - 22,504
     - 13.560
   * - macros, Liberty and configured power
     - 12
     - 56.274
     - 12
     - 56.272
   * - other logic
     - 56,343
     - 8.230
     - 57,452
     - 8.256
   * - total
     -
     - 89.292
     -
     - 87.225

Worst paths
-----------

Setup at SS is +48.7 ps on lane 3's trellis rate product, the path class
that set 1.3's +29.8 ps, after setup repair to a 25 ps margin at the tree
and on global routes. The quantizer (+54.1 ps) and the group decision
(+55.2 ps) follow.

.. code-block:: text

   setup, func, SS
   startpoint  gen_lane[3].u_lane.u_rate_ctx.rc_rates[11]$_DFFE_PP_
   endpoint    gen_lane[3].u_lane.u_trellis.t1_zero_term[1][15]$_DFFE_PP_
                                        0.0487   slack (MET)

Hold at FF is +5.6 ps into lane 0's rate table. The write data register's
clock passes two more tree buffers, a clock gate and its buffer after the
lane gate's first buffer, and arrives only 2.4 ps after the table's clock.
The path has no hold cell, so the flow read it at or above its 8 ps margin,
and sign-off reads it lower by about the 5 ps measured on 1.3. Hold at TT and SS is set by a path from lane 0's quantizer
to lane 1's buffer control.

.. code-block:: text

   hold, func, FF
   startpoint  gen_lane[0].u_lane.u_rate_ctx.write_data[47]$_DFFE_PP_
   endpoint    gen_lane[0].u_lane.u_rate_ctx.u_rate_table.u_macro (wdata_in[47])
       0.1549   launch clock at the register's pin
       0.1525   capture clock at the table's wclk, through sram_clock_buffer_3 (BUFx8)
       0.0500   library hold time, 0.0080 uncertainty, -0.0137 reconvergence pessimism
                                        0.0056   slack (MET)

Hold cells
----------

``make recovered-hold-buffers`` finds the 1,789 hold cells by name, and the
repair lines of the stage logs give the same count (15 after the tree, 14
on global routes and 1,760 after extraction). They are 2.11% of the placed
cells and 111.4 um2. Without them, on placement-estimated parasitics, 347
endpoints fall below 0 ps at FF (1,271 in 1.3) and 112 at SS:

.. code-block:: text

   endpoints           fed   below 0 FF  below 0 SS  below 0 either
   scan inputs (SI)    1016  181         31          181
   register data pins  635   166         81          168
   SRAM inputs         148   0           0           0
   clock gate enables  5     0           0           0

By unit, the lanes hold 1,624 of them (448 in the buffer controls, 363 in
the trellises, 262 in the quantizers, 198 in the rate contexts, 148 on
SRAM inputs, 121 in the group decisions and 84 elsewhere in the lanes), the
coefficient ingress 103, the configuration registers 28, the level merge
20, the distributor 11 and the reset synchronizer 1, and 2 feed several
units (``build/four_lane_recovered/hold_buffers/units.csv``). The 148 on SRAM
inputs pad write data that the estimate puts above 0 ps but below the
repair's 8 ps.

Views
-----

``make recovered-views`` writes the views with 1.3's rules and range. The
first build of them read output hold only 0.41 to 1.18 ps below flat: the
recovered tree moves the early clock-to-output arcs, by up to 31.8 ps, and
the constraints derate those arcs by 0.95 for hold, so only 95% of the move
arrived. The margin step now takes the derate (``--early-derate 0.95`` for
these views alone), and every port check lies at least 2.00 ps below flat
at the four corners of the range:

.. code-block:: text

   every port    HB1xp67 1 fF -2.00   HB1xp67 64 fF -2.00   BUFx12f 1 fF -2.01   BUFx12f 64 fF -2.00
   wrapper-range: PASS, recovered: every port check of block at or below the flat slack at 4 points

At the constraints' own driver and load the checks lie 2.0 to 18.4 ps below
flat. ``make recovered-views-fault`` found all six faults (at
``INVxp33_ASAP7_75t_R`` into 16 fF, 1,490 port checks read optimistic, the
worst +6.79 ps). The LEF equals 1.3's. 1.3's three delivered models, built
again with the changed script, are byte for byte those of run 020.
``make recovered-handoff`` gathered 21 files and ``SHA256SUMS``.

Own checks
----------

``make recovered-compare`` finds the recovered layout's die, rows, 12
macros, 29,023 grid wires and 95,273 grid vias on M1 to M9 (103 wires and
1,290 vias on M8 and M9, where the bumps land), 6,712 taps, 1,224 spare
cells and 72 ties, and the 16 chains (1,397 to 1,398 flops each, in the
same order, through the hold cells on their scan inputs) equal to 1.3's
placement. Its fault target fails on a macro moved by one site and on an
M9 strap shortened by 1 um. ``make recovered-checks`` passed on this
layout: the floorplan and scan check, the scan shift through all 16 chains,
the SLVT share (8.3%), the clock report at every corner and mode, the
routed netlist proved against the synthesized netlist (50,165 compare
points) and its outputs against the RTL (1,548 points), the spare flops'
clocks, the spares' reach (18.4 um at most) and the pin order. Their
fault targets (``make recovered-check-NAME-fault`` for the clock report,
the routed-netlist proof, the floorplan's spares, the pin order, the scan
shift with and without a spare on a chain, the spare clocks and the
spares' reach), those of the compare, the hold-cell, SRAM and power
reports, and ``make four-lane-hold-difference-fault`` all failed on their
bad inputs as they should.

The layout picture, ``doc/images/layout_four_lane_recovered.png``, is
drawn by ``flow/unit_picture.py`` from this layout's DEF; the placement is
1.3's with the recovered tree's and repair's cells. The static drop did not
move (2.22% on ``VSS`` and 2.01% on ``VDD``, both at lane 3's rate table,
as in 1.3), so 1.3's drop map stands.

Not checked
-----------

- The SRAM views are typical only, so the SRAM clock tap, the hold cells on
  SRAM inputs and the power are estimates, as in 1.3.
- The tap rule loads the slow and fast corners; TT lies between them and
  was read at sign-off only.
- The hold difference was measured on 1.3's layout and applied to this
  one. Sign-off's +5.6 ps at FF, against the flow's +7.76 ps, agrees with
  it.
