Clock tree and routing of the slice
===================================

These runs take the placed slice through the clock tree, repair at the slow
and fast corners, global and detailed routing, the GDS merge and the views
for the top. The first runs did not route clean: the macros stood off the M4
track grid, the scan links took over half of 9,400 hold buffers, and the band
between the macro rows was too narrow for the traffic across it at 3:2. With
all three mended the slice routes with no violation at 5:3. Timing is at SS
for setup and FF for hold, with the 5% derates, the 10% macro derate and the
SDC's uncertainty. The SRAM views are typical only, so every figure here is
an estimate.

Clock tree
----------

The tree is built with LVT buffers (x4, x8, x12) on M4 and M5, clock wires
estimated on M5 and a skew bound of 25 ps. The eight SRAMs leave the clock
net while it is built. On a first try they were hung on the nearest leaf of
the tree, but their clock pins lie at the die's north and south edges, and
four macros on one leaf took 507 ps of wire at FF, so hold at their write
pins missed by 575 ps. Each SRAM now gets a buffer of its own beside the pin,
fed from the net above the tree's nearest buffer and moved up the tree until
it arrives within 20 ps of the registers' mean. On the final outline the
builder reports::

  [INFO CTS-0018]     Created 715 clock buffers.
  [INFO CTS-0901]  Latency 318.3 - 330.6 ps, skew 12.3 ps, largest slew at a register 39.5 ps, wire 21189 um
  cts: g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro clock at 304.1 ps, registers' mean 318.7 ps

At 3:2, before the scan links were mended, the tree stage added 7,132 hold
buffers and the repair on global routes 2,314 more. The SRAMs' inputs (50 ps
of hold in their view) and functional paths took about a third of them.

Macro placement on the M4 tracks
--------------------------------

The first detailed route stopped at once on 2,136 SRAM pins without an access
point. The floorplan had put the north row at the die height less the macro
height and the south row at 0, and neither lands the macros' M4 pins on the
0.048 um track grid. The north macros now stand on a multiple of the pitch
and the flipped south macros half a pitch above one, which took the fault
away. Placement on the new floorplan gave WNS +93.8 ps (+79.0 ps on global
routes).

Hold buffers on the scan links
------------------------------

Of the 7,133 hold buffers that the tree stage added, 4,040 stood in chains and
2,281 drove a flop's scan input as the last of a chain. A scan link runs from
one flop's ``QN`` straight to the next flop's ``SI``, so it misses hold by
whatever the skew between the two flops exceeds. Stitched by place alone,
neighbours often hang under different clock gates, whose branches part at the
slice's root gate. One such link at FF::

  launch   g_bank[1].u_bank.read_data[110]/CLK   193.7 ps (clockgate$_199 branch)
  capture  g_bank[0].u_bank.last_data[18]/CLK    209.5 ps (clockgate$_220 branch)
  clock-to-QN 31.6 ps, uncertainty 8.0, hold time 6.0, pessimism removed 15.2

The chains now keep each clock net's flops together, in the order of the loop
over the band. The tree stage then added 2,219 hold buffers in place of 7,133,
and the routing stage 87 more.

Traffic across the band
-----------------------

With the tree and the scan links mended, global routing still ended with 14
gcell edges one track short at x = 64.4 um, and the router left 1,035
violations in the band beside the east macros of banks 0 and 2 after six
rounds. At 3:2 the band between the macro rows is 51.5 um high, and where it
runs between the macros of banks 0 and 1 it carries about 1,050 nets: the
east banks' fold terms going east and their read data coming back to the
solve stage. M2 and M4 are the only layers that run east and west below M5,
and M4 gives 1,072 tracks in that height. We tried, each from the floorplan
to global routes with the other settings unchanged:

.. list-table:: Trials on the slice's outline (global routes after repair)
   :header-rows: 1

   * - trial
     - band
     - global-route overflow
     - router violations
   * - 3:2, placement density 0.60
     - 51.5 um
     - 14 gcell edges
     - 1,035
   * - 3:2, density 0.55
     - 51.5 um
     - 129 gcell edges
     - not run
   * - 3:2, blockage of 40% or 25% over the middle of the band
     - 51.5 um
     - 500 to 665 edges short at placement, the crowd moved to the east
       channel's mouth
     - not run
   * - 1.6:1
     - 58.8 um
     - 0
     - 71, beside the macros of banks 0 and 2
   * - 5:3
     - 65.6 um
     - 0
     - 0

A layer adjustment of 0.25, as the kit's own flow sets, gave 7,530 edges over
at 3:2 and 2,978 at 5:3, so that figure alone does not tell which routes. The
slice then stood 5:3 (137.43 x 233.55 um) until the banks were rearranged.

The banks rearranged
--------------------

The density and blockage trials moved the crowd without cutting it. Its cause
is the arrangement of the banks. With P banks 0 and 1 in the north row and Q
banks 2 and 3 in the south row, the banks that serve beat positions with
``j[1] = 1`` (1 and 3) both stood east of the middle. Every fold term and all
read data of those banks therefore crossed the middle of the band. We now put
the P banks in the west column and the Q banks in the east one (bank 0 north
west, bank 1 south west, bank 2 north east, bank 3 south east). The fold term
for P then serves only the west banks and the one for Q only the east banks,
so a fold crosses the middle once, on its Q side, and the drain's Q read data
crosses once after the select between banks 2 and 3. The RTL does not change.

We counted the nets whose global routes on M2 or M4 cross the middle of the
band, between the two bank columns, after placement (a scratch script over the
route guides, which is not kept in the project). Both 3:2 runs have the same
outline, 146.286 x 219.240 um, with the band 51.2 um high, which gives 1,066
M4 tracks.

.. list-table:: Placement and global routes at 3:2, and the 5:3 slice
   :header-rows: 1

   * - figure
     - 5:3, old arrangement
     - 3:2, old arrangement
     - 3:2, P west and Q east
   * - nets crossing the middle of the band
     - 1,768
     - 1,614
     - 756
   * - M4 routes across the middle, against tracks
     - 1,340 of 1,364
     - 1,121 of 1,066
     - 661 of 1,066
   * - wire after placement
     - 520,741 um
     - 544,549 um
     - 444,637 um
   * - M4 use over the slice
     - 30.0%
     - 30.6%
     - 24.6%
   * - WNS on global routes after placement
     - +285.2 ps
     - not read
     - +247.9 ps

The rearranged slice went through the tree and routing at the first attempt.
Global routing after the repairs had no overflow, and the router finished
with no violation::

  5_1_global: wns 142.2 ps, tns 0.0 ps, hold 10.0 ps
  5_route: 0 violations left by the router
  5_route: wns 192.7 ps, tns 0.0 ps, hold 10.1 ps
  5_route: fast corner, setup 361.5 ps, hold 10.1 ps

The placed utilization is 52.7%, and the clock tree builder reports 554
buffers with a latency of 288 to 303 ps, against 715 buffers and 318 to 331
ps at 5:3. Hold repair added 3,736 buffers, against 2,306 at 5:3. These
figures come from the flow at the commit that adds this section.

Ports and slew
--------------

The first whole sign-off run of the routed slice failed electrical on 25 pins
over the 320 ps slew limit at SS (worst 434 ps) and on six ports that met logic
with no buffer. The routing stage now puts a buffer on every port that meets
logic (253), keeps them through repair, and repairs slew and capacitance on
global routes before the last timing repair.

Results of the 5:3 slice
------------------------

.. list-table:: Slack by stage (ps), 5:3 flow
   :header-rows: 1

   * - stage
     - parasitics
     - setup at SS
     - hold at FF
   * - placement
     - global routes
     - 285.2
     - -7.7 (not repaired)
   * - tree built, before repair
     - placement
     - 161.8 at 3:2; see the log for 5:3
     - -74.9 at 3:2
   * - after the tree stage's repair
     - global routes
     - 206.1
     - -6.6 at SS, -4.7 at FF before the routing stage's repair
   * - routing stage, after repair
     - global routes
     - 226.6
     - 10.2
   * - routed
     - extracted by the flow
     - 258.6
     - 9.3

.. list-table:: Layout figures
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - core
     - 137.43 x 233.55 um
     - same
   * - utilization (cells, taps and macros over the core)
     - 53%
     - 54%
   * - clock tree
     - none
     - 715 buffers, latency 318 to 331 ps, skew 12.3 ps by the builder
   * - hold buffers
     - none
     - 2,306
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - not routed
     - 0
   * - antenna violations
     - not routed
     - 0 (the LEF has no rules)

These figures come from the 5:3 flow of commit a6c8c1b.
