Metal-only fix of the level-bus pause on both layouts
=====================================================

The fix of design review LF-3 was made on both spare-cell layouts with
spare cells and metal alone (stage ``8_eco``, ``flow/metal_eco.tcl`` with
``eco/level_pause_eco.tcl``), then both ECO'd layouts were signed off with
``--record`` against the fixed RTL, and the project's own checks, the
proofs of the routed netlists and the compare of both layouts ran on them.
Both configurations gave SIGNOFF PASS and every own check passed. The base
ran at commit ``11e82af`` and the final at ``889a477``, which differ only in
documents and in the colour of the spare cells in the layout picture.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 640 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brocket_rdoq: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       4 of 4 items passed, 367 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brocket_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, record

The change
----------

``scripts/eco_level_pause.py`` finds, in each lane of the spare-cell
netlist, the registers' inverted outputs, the head-of-queue first flag and
the inverted and true beat load, by evaluating each candidate net's cone
against the RTL's load rule. The recipe then builds the new load of eight
spare cells of the nearest group (seven in lane 0 of the final, whose old
inverse beat load feeds only its inverter) and moves every load of the old
load and its inverse to the new nets.

.. list-table::
   :header-rows: 1

   * - lane
     - base: group, distance, loads moved
     - final: group, distance, loads moved
   * - 0
     - 22, 12.2 um, 7 and 2
     - 22, 13.2 um, 8 and 0
   * - 1
     - 24, 13.2 um, 8 and 1
     - 24, 12.5 um, 9 and 1
   * - 2
     - 26, 11.6 um, 7 and 2
     - 26, 14.8 um, 8 and 1

The stage checked that every instance kept master, place, orientation and
status (523,293 in the base, 516,201 in the final), touched 57 and 55 nets,
and the router ended with 0 violations on both layouts. The flow's own
timer read the same worst slack as before the change (base +21.70 ps setup,
+8.63 ps hold; final +20.90 and +8.27 ps). The paths through the new load
have 152.8 to 287.0 ps of setup slack in the base at SS by the flow's timer
(``reports/8_eco_load_paths.rpt``).

Nets routed again
-----------------

``make layout-compare`` compares the DEF of ``8_eco`` with that of
``7_spares``. Every cell, fill included, keeps master, place and
orientation in both revisions, and these nets changed (sign-off's
``nets_rerouted`` gave the same counts):

.. code-block:: text

   base, 59 nets
     new, each lane 0 to 2: eco_lf3_laneN_{c05,flight_n,head_n,keep_n,load,load_n,pass,sub}
     gen_lane[0].u_lane.u_buffer_ctrl: _0023_ _0024_ _0025_ _0026_ _0038_ _0041_ _0052_ _1388_ _1445_ _1446_
     gen_lane[1].u_lane.u_buffer_ctrl: _0023_ _0024_ _0025_ _0026_ _0038_ _0041_ _0052_ _1544_ _1727_ _1728_
     gen_lane[2].u_lane.u_buffer_ctrl: _0023_ _0024_ _0025_ _0026_ _0038_ _0041_ _0052_ _1589_ _1746_ _1747_
     tie nets: spare_g22_tie_lo spare_g24_tie_lo spare_g26_tie_lo
     wires only, moved by the router: gen_lane[1].u_lane.u_group_decision._0815_ net1457
   final, 57 nets
     new, lane 0: eco_lf3_lane0_{c05,flight_n,head_n,keep_n,load,pass,sub}
     new, lanes 1 and 2: eco_lf3_laneN_{c05,flight_n,head_n,keep_n,load,load_n,pass,sub}
     gen_lane[0].u_lane.u_buffer_ctrl: _0023_ _0024_ _0025_ _0026_ _0038_ _0041_ _0052_ _1376_ _1710_
     gen_lane[1].u_lane.u_buffer_ctrl: _0023_ _0024_ _0025_ _0026_ _0038_ _0041_ _0052_ _1253_ _1518_ _1519_
     gen_lane[2].u_lane.u_buffer_ctrl: _0023_ _0024_ _0025_ _0026_ _0038_ _0041_ _0052_ _1190_ _1428_ _1429_
     tie nets: spare_g22_tie_lo spare_g24_tie_lo spare_g26_tie_lo
     wires only, moved by the router: gen_lane[2].u_lane.u_buffer_ctrl._1193_ gen_lane[2].u_lane.u_group_decision._1864_

In each lane, ``_0023_`` to ``_0025_`` are the inverted queue count,
``_0026_``, ``_0038_`` and ``_0041_`` the inverted first tag stage,
``_0052_`` the inverted beat toggle, and the last three the head-of-queue
first flag and the old inverted and true beat load.

Proofs
------

.. list-table::
   :header-rows: 1

   * - proof
     - base
     - final
   * - ECO'd netlist against the netlist of the fixed RTL (``equiv-routed``)
     - equal, 39,098 points, 18,452 registers paired, 98 spare flops
       unpaired
     - equal, 39,452 points
   * - ECO'd netlist against the fixed RTL (``equiv-routed-rtl``)
     - equal, 1,188 points
     - equal, 1,188 points
   * - ECO'd netlist against the 1.0 netlist and the 1.0 RTL
       (``equiv-routed-unfixed``)
     - both differ; the RTL proof at ``lvl_data[10]`` in frame 206
     - both differ; the RTL proof at ``lvl_data[10]`` in frame 206
   * - one NAND2 turned into an AND2 (``equiv-routed-fault``)
     - differs, as it must
     - differs, as it must

The sign-off's ``equiv`` (against ``files.synth``, the fixed RTL's
netlist) and ``rtl`` checks passed on both; its ``rtl`` check leaves 1,081
(base) and 1,142 (final) compare points to random cycles, where the project's
proofs above have no such gap.

Own checks
----------

Every own check passed on both ECO'd layouts: four-state reset, SLVT share
(6.3% and 6.8%), floorplan and scan (16 chains of 1,089 to 1,090 flops in
the base), scan shift, the clock report, the stage compare and the three
proofs. The compare of both layouts passed (die, core, 1,814 rows, 9
macros, 5,245 taps, 220 pins in order, 85,994 lines of power wiring). Two
own checks failed first on the ECO'd base and were corrected in the check,
not in the design: the cell compare counted 447 fill cells whose name the
refill reused as changed, and the scan check counted the 98 spare flops as
scan flops in no chain. Each correction has a fault input that fails it
(``layout-compare-fault``, ``scan-shift-spare-fault``).

Figures
-------

``[frozen]`` judged each ECO'd layout against its spare-cell layout with
``base_layers``, pins, pin order and outline kept: 0 cells added, removed,
resized or moved, and 59 (base) and 57 (final) nets rerouted. The figures
recorded in ``runs/signoff.csv`` are those of the spare-cell layouts
(``runs/012_spare_cells.rst``) within 0.1 ps of slack, but for the wire
length, which grew by about 500 um in each revision, and the workload power,
up by 0.003 mW in each.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - netlist of the fixed RTL (``files.synth``)
     - 57,014 cells
     - 58,366 cells
   * - placed cells, cell area
     - 69,750, 12,058 um2
     - 71,633, 12,325 um2
   * - wire length
     - 400,559 um
     - 406,715 um
   * - setup slack, SS, func
     - +26.7 ps
     - +26.2 ps
   * - hold slack, FF
     - +8.31 ps
     - +8.20 ps
   * - setup slack, SS, shift
     - +1,059 ps
     - +1,034 ps
   * - workload power (estimate)
     - 68.00 mW
     - 68.69 mW
   * - static drop, worst rail (estimate)
     - 2.75% (19.3 mV)
     - 2.76% (19.3 mV)
   * - lane throughput, 32x32 TUs
     - 1.000
     - 1.000
   * - coverage, lines and branches
     - 99.9%, 99.8%
     - 99.9%, 99.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The netlist of the fixed RTL has 121 cells more than the 1.0 netlist in
the base and 171 fewer in the final. It is only the reference of the
proofs; the layouts keep the 1.0 netlists with the change of spare cells.

Worst paths
-----------

``scripts/path_excerpt.py`` on each run folder.

Worst setup path of the base at SS in the func mode (timing/func/SS/setup.rpt):

.. code-block:: text

   setup, func, SS, worst of 6 paths read, groups 'clk', 'path delay'
   startpoint  gen_lane[0].u_lane.u_quantizer.q1_scale[11]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   endpoint    gen_lane[0].u_lane.u_quantizer.q2_high[22]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   path group  clk
   pins below are under gen_lane[0].u_lane.u_quantizer

   fanout    slew    delay      time   description
                       0.0       0.0   clock clk (rise edge)
                     293.0     293.0   launch clock network, 8 cells, to q1_scale[11]$_DFFE_PP_/CLK
        4    41.0     60.6     353.6 v q1_scale[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
       18    64.4     64.4     417.9 ^ _4085_/Y (XOR2x2_ASAP7_75t_SL)
       15    54.1     42.0     459.9 ^ _4087_/Y (AND2x2_ASAP7_75t_SL)
        2    33.0     21.0     480.9 v _4088_/Y (INVx1_ASAP7_75t_SL)
        1    33.7     43.4     524.3 v _4100_/Y (OA332x1_ASAP7_75t_L)
        1    64.6     38.9     563.2 ^ _4625_/CON (FAx1_ASAP7_75t_L)
        1    59.4     76.5     639.7 v _4630_/SN (FAx1_ASAP7_75t_L)
        1    80.9     49.7     689.4 ^ _4720_/CON (FAx1_ASAP7_75t_L)
        1    56.5     37.1     726.6 v _4721_/CON (FAx1_ASAP7_75t_L)
        1    74.2     45.9     772.5 ^ _4723_/CON (FAx1_ASAP7_75t_L)
        1    57.8     36.3     808.8 v _4724_/CON (FAx1_ASAP7_75t_L)
        1    74.3     46.1     854.9 ^ _4726_/CON (FAx1_ASAP7_75t_L)
        1    58.6     36.4     891.3 v _4727_/CON (FAx1_ASAP7_75t_L)
        2    67.4     42.4     933.6 ^ _4729_/CON (FAx1_ASAP7_75t_L)
        2    22.2     32.9     966.5 ^ _4730_/Y (MAJx2_ASAP7_75t_SL)
        1    19.1     30.5     997.0 ^ _4733_/Y (MAJx2_ASAP7_75t_L)
        2    55.9     26.3    1023.3 v _4734_/CON (FAx1_ASAP7_75t_L)
        1    17.1     36.2    1059.4 v _4736_/Y (MAJx2_ASAP7_75t_SL)
        1    62.9     34.1    1093.5 ^ _4737_/CON (FAx1_ASAP7_75t_L)
        1    58.4     39.2    1132.7 v _4738_/CON (FAx1_ASAP7_75t_L)
        2    70.6     44.1    1176.7 ^ _4740_/CON (FAx1_ASAP7_75t_L)
        2    22.4     33.2    1209.9 ^ _4741_/Y (MAJx2_ASAP7_75t_SL)
        1    19.1     30.5    1240.5 ^ _4742_/Y (MAJx2_ASAP7_75t_L)
        1    56.5     18.4    1258.9 v _4743_/CON (FAx1_ASAP7_75t_SL)
        1    12.6     46.7    1305.6 ^ _4745_/Y (XOR2x2_ASAP7_75t_L)
             12.6      0.0    1305.6 ^ q2_high[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              1305.6   data arrival time

                    1111.0    1111.0   clock clk (rise edge)
                     238.8    1349.8   capture clock network, 8 cells, to q2_high[22]$_DFFE_PP_/CLK
                     -33.0    1316.8   clock uncertainty
                      40.6    1357.3   clock reconvergence pessimism
                     -25.0    1332.3   library setup time
                              1332.3   data required time
                               +26.7   slack (MET)

   data path 1012.6 ps through 25 cells, by cell: FAx1 x14 571.4 ps (56%), MAJx2 x5 163.3 ps (16%), XOR2x2 x2 111.1 ps (11%), SDFHx1 x1 60.6 ps (6%), 3 other cells 106.4 ps
   capture minus launch clock network: -54.2 ps

Worst hold path of the base at FF in the func mode (timing/func/FF/hold.rpt):

.. code-block:: text

   hold, func, FF, worst of 5 paths read, groups 'clk'
   startpoint  gen_lane[1].u_lane.u_buffer_ctrl.fill_lo_q[66]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   endpoint    gen_lane[1].u_lane.u_buffer_ctrl.fill_lo_q[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   path group  clk
   pins below are under gen_lane[1].u_lane.u_buffer_ctrl

   fanout    slew    delay      time   description
                       0.0       0.0   clock clk (rise edge)
                     141.7     141.7   launch clock network, 8 cells, to fill_lo_q[66]$_DFFE_PP_/CLK
        2    14.0     28.4     170.1 v fill_lo_q[66]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
             14.0      0.1     170.2 v fill_lo_q[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                               170.2   data arrival time

                       0.0       0.0   clock clk (rise edge)
                     169.9     169.9   capture clock network, 8 cells, to fill_lo_q[2]$_DFFE_PP_/CLK
                       8.0     177.9   clock uncertainty
                     -21.0     156.9   clock reconvergence pessimism
                       5.0     161.9   library hold time
                               161.9   data required time
                                +8.3   slack (MET)

   data path 28.5 ps through 1 cell, by cell: SDFHx1 x1 28.4 ps (100%)
   capture minus launch clock network: +28.2 ps

Worst setup path of the final at SS in the func mode (timing/func/SS/setup.rpt):

.. code-block:: text

   setup, func, SS, worst of 6 paths read, groups 'clk', 'path delay'
   startpoint  gen_lane[0].u_lane.u_rate_ctx.rc_rates[43]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   endpoint    gen_lane[0].u_lane.u_trellis.t1_one_term[1][23]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   path group  clk
   pins below are under gen_lane[0].u_lane

   fanout    slew    delay      time   description
                       0.0       0.0   clock clk (rise edge)
                     292.3     292.3   launch clock network, 8 cells, to u_rate_ctx.rc_rates[43]$_DFFE_PP_/CLK
        4    33.8     55.9     348.2 v u_rate_ctx.rc_rates[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        2    25.2     17.4     365.6 ^ u_trellis._08331_/Y (INVx1_ASAP7_75t_SL)
        6    25.6     51.8     417.4 v u_trellis._08481_/Y (XNOR2x2_ASAP7_75t_L)
       18    53.3     50.7     468.1 v u_trellis._08486_/Y (AND2x2_ASAP7_75t_L)
        2    40.8     27.7     495.8 ^ u_trellis._08487_/Y (INVx1_ASAP7_75t_SL)
        1    33.1     51.9     547.7 ^ u_trellis._10617_/Y (OA332x1_ASAP7_75t_L)
        1    58.6     68.7     616.3 v u_trellis._10623_/SN (FAx1_ASAP7_75t_L)
        1    75.0     48.6     665.0 ^ u_trellis._12273_/CON (FAx1_ASAP7_75t_L)
        1    45.6     26.8     691.8 v u_trellis._12277_/CON (FAx1_ASAP7_75t_L)
        1    31.7     21.3     713.1 ^ u_trellis._12278_/Y (INVx1_ASAP7_75t_SL)
        1    45.3     21.4     734.5 v u_trellis._12280_/CON (FAx1_ASAP7_75t_L)
        1    28.1     19.1     753.6 ^ u_trellis._12281_/Y (INVx1_ASAP7_75t_SL)
        1    52.4     30.8     784.3 v u_trellis._12308_/CON (FAx1_ASAP7_75t_L)
        1    77.3     45.6     830.0 ^ u_trellis._12318_/CON (FAx1_ASAP7_75t_L)
        2    58.1     39.7     869.7 v u_trellis._12320_/CON (FAx1_ASAP7_75t_L)
        2    21.5     38.4     908.1 v u_trellis._12321_/Y (MAJx2_ASAP7_75t_SL)
        2    21.1     30.5     938.6 v u_trellis._12323_/Y (MAJx2_ASAP7_75t_SL)
        2    21.0     30.2     968.8 v u_trellis._12325_/Y (MAJx2_ASAP7_75t_SL)
        2    21.4     30.3     999.1 v u_trellis._12327_/Y (MAJx2_ASAP7_75t_SL)
        1    19.3     28.7    1027.9 v u_trellis._12328_/Y (MAJx2_ASAP7_75t_SL)
        2    71.6     34.6    1062.5 ^ u_trellis._12329_/CON (FAx1_ASAP7_75t_L)
        1    17.2     31.6    1094.1 ^ u_trellis._12332_/Y (MAJx2_ASAP7_75t_SL)
        2    48.8     29.1    1123.2 v u_trellis._12333_/CON (FAx1_ASAP7_75t_L)
        2    54.1     22.6    1145.8 ^ u_trellis._13092_/Y (OAI22x1_ASAP7_75t_SL)
        4    38.5     20.2    1166.0 v u_trellis._13093_/Y (AOI21x1_ASAP7_75t_SL)
        2    19.2     31.7    1197.7 v u_trellis._13095_/Y (MAJx2_ASAP7_75t_SL)
        1    18.9     34.7    1232.4 v u_trellis._13097_/Y (MAJx2_ASAP7_75t_L)
        1    63.5     23.2    1255.6 ^ u_trellis._13098_/CON (FAx1_ASAP7_75t_SL)
        1    13.6     37.6    1293.2 v u_trellis._13100_/Y (XOR2x2_ASAP7_75t_L)
             13.6      0.0    1293.3 v u_trellis.t1_one_term[1][23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              1293.3   data arrival time

                    1111.0    1111.0   clock clk (rise edge)
                     234.8    1345.8   capture clock network, 8 cells, to u_trellis.t1_one_term[1][23]$_DFFE_PP_/CLK
                     -33.0    1312.8   clock uncertainty
                      25.4    1338.2   clock reconvergence pessimism
                     -18.7    1319.5   library setup time
                              1319.5   data required time
                               +26.2   slack (MET)

   data path 1001.0 ps through 29 cells, by cell: FAx1 x10 368.5 ps (37%), MAJx2 x8 256.1 ps (26%), INVx1 x4 85.5 ps (9%), SDFHx1 x1 55.9 ps (6%), 6 other cells 234.8 ps
   capture minus launch clock network: -57.5 ps

Worst hold path of the final at FF in the func mode (timing/func/FF/hold.rpt):

.. code-block:: text

   hold, func, FF, worst of 5 paths read, groups 'clk'
   startpoint  gen_lane[2].u_lane.u_quantizer.q4_sign$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   endpoint    gen_lane[2].u_lane.u_quantizer.q5_level[11]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   path group  clk
   pins below are under gen_lane[2].u_lane.u_quantizer

   fanout    slew    delay      time   description
                       0.0       0.0   clock clk (rise edge)
                     133.4     133.4   launch clock network, 8 cells, to q4_sign$_DFFE_PP_/CLK
        2    13.7     27.8     161.2 v q4_sign$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
             13.7      0.1     161.3 v q5_level[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                               161.3   data arrival time

                       0.0       0.0   clock clk (rise edge)
                     160.0     160.0   capture clock network, 8 cells, to q5_level[11]$_DFFE_PP_/CLK
                       8.0     168.0   clock uncertainty
                     -19.7     148.3   clock reconvergence pessimism
                       4.8     153.1   library hold time
                               153.1   data required time
                                +8.2   slack (MET)

   data path 27.9 ps through 1 cell, by cell: SDFHx1 x1 27.8 ps (100%)
   capture minus launch clock network: +26.6 ps

The base's worst setup path is the quantizer's product of ``q1_scale``
into ``q2_high``, and the final's runs from the rate context's
``rc_rates`` into the trellis's ``t1_one_term``. Both are limited by a
carry chain of full adders and majority gates that synthesis built (56% and
37% of the data path in full adders). The worst hold path of each is a scan
connection from one flop's ``QN`` to the next flop's ``SI``, limited by the
26 to 28 ps by which the capturing flop's clock arrives later. The change
touches none of these paths.
