Hand-off views of the base revision
===================================

``make views-base`` built the hand-off views of the signed-off base layout
(``build/flow/6_final.odb``, the DEF that the sign-off report judged) into
``build/views/base`` in 52 s. A second run with unchanged inputs did nothing
in 3 s. The views are the merged GDS, the abstract LEF, the netlist, SPEF and
Liberty at SS, TT and FF, and the SDC of func and shift.

Each Liberty model was written in a session with one corner loaded, from a
copy of the constraints with ``scan_en`` free and without
``set_driving_cell``, so that a model holds the arcs of both modes and no
driver delay. The model's clock-to-output arcs and clock tree paths carry no
derate, while its setup and hold arcs do. The kit's extraction rules hold a
single model, so the three SPEF files are one extraction. Like the flow's own,
it gives cuts no resistance. The abstract blocks every layer in use over the
whole die, M1 to M9 included, and its pins are the DEF's shapes, the supply
pins being the grid's edge shapes on M1, M2, M5, M6, M8 and M9.

Pin check
---------

``make check-views VIEWS_REVISIONS=base`` passed in 8 s:

.. code-block:: text

   check-views: base: DEF 222 pins, die 152.496 x 213.84 um; LEF 222 pins, size 152.496 x 213.84 um
   check-views: base: netlist 220 ports
   check-views: base: liberty SS 220 pins, supplies VDD VSS
   check-views: base: 222 of 222 pins have the DEF's shapes and layers in the LEF
   check-views: only base was given, so no abstracts of two revisions were compared
   check-views: PASS, base

``make check-views-fault`` moves ``coef_cfg`` from M4 to M5 in a copy of the
abstract, and the check fails as it must:

.. code-block:: text

   check-views:   base lef: pin coef_cfg has M5 (0.000 206.736 0.084 206.760) where the DEF has M4 (0.000 206.736 0.084 206.760)
   check-views: FAIL, 1 problems in base

Wrapper timing
--------------

``make wrapper-timing-base`` (39 s) times a one-instance wrapper of each
corner's model with the mode's constraints and compares its worst port paths
with those of the routed DEF and SPEF, both read in sessions of one corner.
The port budgets count from the mean clock arrival at the registers, which
the flat layout takes early for setup and late for hold. The router's timer
instead takes the model's clock tree path as balanced at each extreme (the
longest for late paths and the shortest for early ones), so the wrapper read
19 to 69 ps more slack than the flat layout on every port check in func. The wrapper
now clocks the outside at the mean of the model's clock tree paths (262.7 ps
at SS), less 5% for setup and plus 5% for hold, through a latency on the
block's clock pin. Every port check meets in the wrapper, as it does flat.

.. list-table:: Wrapper minus flat, func, in ps
   :header-rows: 1

   * - check
     - SS, tree balanced
     - SS, mean arrival
     - TT, tree balanced
     - TT, mean arrival
     - FF, tree balanced
     - FF, mean arrival
   * - input setup
     - +48.9
     - +4.7
     - +35.2
     - +3.3
     - +27.3
     - +1.6
   * - input hold
     - +68.7
     - +24.5
     - +48.1
     - +16.1
     - +36.4
     - +10.7
   * - output setup
     - +57.8
     - +13.6
     - +40.2
     - +8.2
     - +30.4
     - +4.7
   * - output hold
     - +38.4
     - -5.8
     - +27.8
     - -4.2
     - +19.2
     - -6.6

.. list-table:: Worst port slack in ps, flat and in the wrapper
   :header-rows: 1

   * - corner
     - check
     - func flat
     - func wrapper
     - change
     - shift flat
     - shift wrapper
     - change
   * - SS
     - input setup
     - 111.7
     - 116.4
     - +4.7
     - 1025.0
     - 1254.2
     - +229.2
   * - SS
     - input hold
     - 40.2
     - 64.7
     - +24.5
     - 40.2
     - 64.7
     - +24.5
   * - SS
     - output setup
     - 220.8
     - 234.4
     - +13.6
     - 5549.8
     - 5563.4
     - +13.6
   * - SS
     - output hold
     - 45.2
     - 39.4
     - -5.8
     - 45.2
     - 39.4
     - -5.8
   * - TT
     - input setup
     - 228.7
     - 232.0
     - +3.3
     - 1051.7
     - 1226.8
     - +175.1
   * - TT
     - input hold
     - 25.1
     - 41.2
     - +16.1
     - 25.1
     - 41.2
     - +16.1
   * - TT
     - output setup
     - 291.8
     - 300.0
     - +8.2
     - 5668.8
     - 5676.5
     - +7.7
   * - TT
     - output hold
     - 35.2
     - 31.0
     - -4.2
     - 35.2
     - 31.0
     - -4.2
   * - FF
     - input setup
     - 293.9
     - 295.4
     - +1.6
     - 1067.2
     - 1212.0
     - +144.8
   * - FF
     - input hold
     - 18.7
     - 29.4
     - +10.7
     - 18.7
     - 29.4
     - +10.7
   * - FF
     - output setup
     - 328.6
     - 333.3
     - +4.7
     - 5736.6
     - 5741.1
     - +4.5
   * - FF
     - output hold
     - 28.2
     - 21.6
     - -6.6
     - 28.2
     - 21.6
     - -6.6

The worst input hold path is ``scan_in[10]`` to the ``SI`` pin of
``gen_lane[1].u_lane.u_trellis.out_record[31]`` in both views. The wrapper
reads it 24.5 ps better at SS for two reasons. The flat reference pin
(``write_data[16]`` of lane 1's rate context) sees the clock early at
234.6 ps from the port, against 249.6 ps for the wrapper's outside, and the
model's hold arc is taken at the zero slew of the ideal clock (180.7 ps,
against 187.9 ps on the flat path). At the top, a hold margin of 25 ps at SS
and 11 ps at FF on paths into the block covers that.

In shift mode the worst input setup is the bound on ``rst_n``
(``set_max_delay -ignore_clock_latency``), which the wrapper reads 145 to
229 ps better, because the model's setup arc already takes off the clock
latency that the exception ignores. That bound must be checked flat.

``make wrapper-timing-fault`` raises the cost bus budget to 1000 ps in a copy
of the constraints, and the SS func wrapper fails as it must:

.. code-block:: text

   wrapper-timing: SS func block input  setup   -273.63 ps  cost_ready -> u_block/cost_ready
   wrapper-timing: SS func block output setup   -147.98 ps  u_block/cost_valid -> cost_valid
   wrapper-timing: SS func block FAIL, 2 port checks with negative slack

Not run or not checked
----------------------

- The final revision's views, the compare of both revisions' abstracts, its
  wrapper timing and the hand-off of both revisions were not run. They are
  ``make views``, ``make check-views``, ``make wrapper-timing`` and ``make
  handoff``, and the last needs the final revision's whole sign-off report.
- The hand-off was gathered for the base alone (``make handoff
  VIEWS_REVISIONS=base``, 8 s). It passed its own checks that the report
  judged the same DEF and that the run was whole.
- The flat figures are this session's, read with one corner loaded, and
  differ from the sign-off report's port items (SS output setup 220.8 ps
  here against 265.5 ps there, SS output hold 45.2 ps against 87.8 ps),
  because sign-off loads three corners, picks another reference pin
  (``dec_bits[4]`` of lane 1's trellis) and extracts with cut resistance.
- The wrapper alignment was tried with the router's timer alone. In
  OpenROAD the script stopped where it reads the clock network delay from a
  report, and that timer applies the model's clock tree path on the capture
  side only (as a macro clock tree delay), so the alignment would need
  another rule there.
- The SRAM views are typical only, so every figure on a path through a macro
  is an estimate.
