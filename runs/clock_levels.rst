Clock across the levels
=======================

The clean run of commit a6c8c1b missed both bounds of the specification's
section "Clock across the levels": 122.8 ps of skew at SS against 100 ps, and
540.8 ps of insertion against 450 ps. These runs find the cause in the slice's
own tree, shorten both trees, and then count the top's hold buffers by what
they connect. Every trial started from a copy of that run's placed slice and
placed top, with the layout at four threads instead of the flow's eight. The
top was built on the views of the new routed slice, and the figures across the
levels come from the project's flat check on sign-off's extraction of both
levels. The SRAM views are typical only, so every figure is an estimate.

The slice's tree
----------------

The slice took ten cell stages from its clock pin to a register, at about 30
ps each at SS. Two stood before the root gate (the root buffer at the pin and
a second buffer 50 um in, beside the gate), five were levels of the tree below
the root gate, and then came the inferred gate and a leaf buffer below it. The
latest register of the routed slice at SS, without the top::

      0.2 ps  clkbuf_0_core_clk/A            BUFx12  (2.1, 120.3)
     29.2 ps  clkbuf_leaf_0_core_clk/A       BUFx12  (52.0, 116.5)
     61.6 ps  u_clock_gate.u_icg/CLK         ICGx8DC (46.8, 115.2)
     86.8 ps  clkbuf_1_1_0__09897_/A         BUFx12
    119.2 ps  clkbuf_2_2_0__09897_/A         BUFx12
    154.6 ps  clkbuf_4_10_0__09897_/A        BUFx8
    183.5 ps  clkbuf_5_9__f__09897_/A        BUFx12
    228.4 ps  clkbuf_leaf_24__09897_/A       BUFx12  net of 166.8 um
    275.3 ps  clockgate$_240/CLK             ICGx5p33DC
    304.5 ps  clkbuf_leaf_0__10137_/A        BUFx4   7 flops
    349.7 ps  g_bank[2].u_bank.last_data[154]/CLK

The builder kept about 46 ps of its skew limit back for routing, more than the
limit of 25 ps, so it balanced with extra levels. Its report on the placed
slice::

  [INFO CTS-0018]     Created 715 clock buffers.
  [INFO CTS-0017]     Max level of the clock tree: 12.
  [INFO CTS-0901]  Latency 318.3 - 330.6 ps, skew 12.3 ps, largest slew at a register 39.5 ps, wire 21189 um

Three settings made the depth together. The skew limit of 25 ps lay below the
46 ps that the builder keeps back for routing, so it balanced with more
levels. The buffers stopped at BUFx12, which drive about 50 um each. The
leaves aimed at the libraries' own slew of 33 ps, so each of the 262 inferred
gates drove a row of BUFx4 leaves instead of its 18 to 32 flops directly. None
of them alone shortened the tree by more than 30 ps, and the builder's result
is not additive:

.. list-table:: Trials on the placed slice (the builder's latency at its registers)
   :header-rows: 1

   * - buffers
     - leaf slew aim
     - skew limit
     - latency
     - buffers made
   * - BUFx4 to BUFx12
     - 33 ps
     - 25 ps
     - 318.3 to 330.6 ps
     - 715
   * - BUFx4 to BUFx12
     - 33 ps
     - 60 ps
     - 290.1 to 307.8 ps
     - 684
   * - BUFx4 to BUFx24
     - 33 ps
     - 25 ps
     - 288.5 to 303.5 ps
     - 644
   * - BUFx4 to BUFx12
     - 60 ps
     - 25 ps
     - 291.9 to 309.9 ps
     - 247
   * - BUFx4 to BUFx24
     - 55 or 60 ps
     - 25 or 30 ps
     - 298.5 to 309.6 ps
     - 402
   * - BUFx4 to BUFx24
     - 55 ps
     - 33 to 80 ps
     - 248.2 to 261.2 ps
     - 212

The last row is kept, with a limit of 40 ps. A port register then stays within
5% of the period of the mean, and the builder still reports 12.9 ps. The
buffer between the root buffer and the root gate is taken out after the tree
is built, which takes about 16 ps off every register. Two other trials were
worse: the root gate held at the pin (297 to 314 ps), and the SRAMs left on
the clock net as sinks of the tree (291 to 311 ps), which sets the tree's
depth from their pins at the die's edges.

The SRAMs' own buffers were tuned on placement estimates, which priced the
long nets to the die's edges 25 to 40 ps later than the routed wires. After
routing the SRAMs came 50 to 95 ps before the latest registers (254 to 304 ps
against 350 ps at SS), and the slice alone held most of the 100 ps of skew.
Each SRAM buffer now moves up or down its chain of feeds on global routes,
against the registers' mean taken the same way as the SRAM's own arrival. On
the clean run's tree the SRAMs' offsets from the registers on global routes
came within 9 ps of the extracted ones.

The top's tree
--------------

The top's skew limit of 30 ps had the same effect as the slice's. On the first
new slice's views the builder gave 210.0 to 498.7 ps at 30 ps and 188.1 to
460.4 ps at 40 ps, which is kept. The SRAM buffers went from BUFx4, which took
77 ps into a spare map's clock pin and left the spare maps last, to BUFx12f,
and they are tuned like the slice's. The slices' clock pins are sinks with the
insertion of their view, and they set the tree's latency. With that insertion
lowered by 150 ps in a copy of the view, the top's own registers came to 369.5
ps. The insertion across the levels is therefore the way from the clock pin at
the spine's north end to the south slices' pins, 194 ps at SS, and the slice's
own 254 ps.

Results
-------

.. list-table:: Across the levels (the flat check, ps)
   :header-rows: 1

   * - figure
     - bound
     - a6c8c1b
     - new trees
     - and hold on extracted wires
   * - skew at SS
     - 100
     - 122.8
     - 52.4
     - 53.8
   * - skew at FF
     - 100
     - 73.1
     - 44.3
     - 44.9
   * - insertion at SS
     - 450
     - 540.8
     - 447.9
     - 449.1
   * - setup, functional
     - 0
     - 11.4
     - 61.3
     - 57.8
   * - hold, functional and shift
     - 0
     - 2.9
     - 7.5
     - 10.3
   * - setup, shift
     - 0
     - 5408.3
     - 5402.0
     - 5409.3
   * - the top's hold buffers
     -
     - 8,823
     - 4,476
     - 2,273

The flat check's sinks after both changes::

  core_clk at SS over 47285 sinks, without derates
  earliest 395.3 ps at u_slice1/g_bank[2].u_bank.g_macro[0].u_sram.u_macro/clk
  latest 449.1 ps at u_spare_path.out_beat[615]$_DFFE_PP_/CLK

The insertion keeps 0.9 ps of the bound. The slices, the spare path, the
mapper, the crossbar and the tracker all end between 439 and 449 ps, so no
single branch is left to shorten.

.. list-table:: The slice alone (sign-off's figures, and the routed tree from an ideal pin with the 5% late derate)
   :header-rows: 1

   * - figure
     - a6c8c1b
     - new tree
   * - clock buffers, levels
     - 723, 12
     - 219, 9
   * - clock wire on M4 and M5
     - 7.0 mm and 4.3 mm
     - 6.6 mm and 3.9 mm
   * - sinks at SS, SRAMs at SS
     - 254.3 to 349.7 ps, 254 to 304 ps
     - 211.2 to 259.3 ps, 211 to 227 ps
   * - sinks at FF
     - 155.0 to 205.2 ps
     - 133.7 to 161.1 ps
   * - view's ``max_clock_tree_path`` (rise, SS)
     - 333 to 379 ps
     - 247 to 292 ps
   * - mean latency, skew, port skew
     - 310.6, 40.2, 16.1 ps
     - 227.3, 30.6, 11.8 ps
   * - clock slew at TT (limit 60 ps)
     - 32.1 ps
     - 44.1 ps
   * - setup, hold
     - 261.7, 10.0 ps
     - 252.0, 10.3 ps

The routed top after both changes passed sign-off's parasitics, slack, clocks
and electrical checks: setup 65.4 ps, hold 5.7 ps, clock skew 50.6 ps, port
skew 30.5 ps against 44.5 ps (12.6 ps before), clock slew 38.4 ps at TT. The
same slice script on the placed slice at 3:2 gave 248.1 to 267.2 ps from the
builder and routed with no violation, its sinks at 213 to 257 ps at SS.

Hold buffers of the top
-----------------------

Each hold buffer of the routed top was traced back to its launching register,
port or slice pin and forward to its capture pin.

.. list-table:: The top's hold buffers by what they connect
   :header-rows: 1

   * - group
     - a6c8c1b
     - new trees
     - and hold on extracted wires
   * - south slices' drain outputs to the spare path
     - 3,524
     - 1,677
     - 112
   * - other slice outputs
     - 1,388
     - 79
     - 0
   * - other register to register paths
     - 1,348
     - 966
     - 921
   * - read-data ports to the crossbar
     - 1,046
     - 508
     - 557
   * - scan links
     - 781
     - 794
     - 251
   * - registers to the SRAMs' pins
     - 413
     - 131
     - 72
   * - other input ports
     - 323
     - 321
     - 360
   * - total
     - 8,823
     - 4,476
     - 2,273

The slices' outputs lost most of their buffers with the shorter trees: a path
between the levels shares only the trunk above the slices' leaf, and the 5%
derates act on the rest of both clock paths, about 500 ps before and 450 ps
now. Of those left, most came from the hold repair on global routes (3,092
buffers, and 2,545 even with no margin), where the spine's trunk to the spare
path read about 30 ps later than after extraction. A drain path at FF, on
global routes and extracted::

  global routes  u_slice3/drain_data[34] at 306.5 ps, u_spare_path.skid[835]/CLK at 299.0 ps, slack 7.2 ps
  extracted      u_slice3/drain_data[34] at 294.9 ps, u_spare_path.skid[835]/CLK at 267.6 ps, slack 22.8 ps without its buffer

Hold is now repaired after detailed routing on extracted wires with 10 ps in
hand, and not on global routes. That left 112 buffers on the drain paths and
251 on the scan links.

The read-data ports keep about 500 buffers. Their minimum input delay is 0
against the mean register, and at FF the skid registers are clocked 49 ps
after the reference register, about 24 ps of it the derates on the two
unshared branches. Each such input needs about 57 ps between the port and its
register. A minimum input delay from the drive side's own register would
remove them, and that is a change of the interface's budget, not of the tree.

Not checked
-----------

The trials ran at four layout threads, and the flow's eight may move the
figures by a few ps, which the insertion's 0.9 ps may not cover. The whole
sign-off of either level, the GDS and the project's other checks were not run
on the trials.

