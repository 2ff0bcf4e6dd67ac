Clock tree, routing and GDS of the top
======================================

These runs take the placed top through the clock tree, repair at SS and FF,
global and detailed routing, fillers and the GDS, and then through sign-off.
The slices enter as their abstract LEF and their Liberty views at SS, TT and
FF. The first runs had views of the placed slice, the middle ones views of the
slice with its clock tree on estimated wires, and the last ones views of the
routed slice with its extracted parasitics. The flow rebuilt the top from the
floorplan each time the views changed. The SRAM timing views are typical
only, so every figure here is an estimate.

Timing in the flow is at SS and FF in one session, with the 5% derates, the
10% macro derate, 27 ps of setup and 8 ps of hold uncertainty. The flow leaves
``scan_en`` free, so the scan enable paths into the slices are timed at the
core period too. Sign-off holds it at 0 in the functional mode.

Clock tree
----------

The tree is built under the root and every clock gate, with a skew limit of
30 ps and a slew aim of 55 ps. The SRAMs and the slices are handled apart from
the flops.

The SRAMs' clock pins are taken off their gated nets before the tree is built.
Each then gets a buffer of its own, fed from the net above the leaf buffer of
the nearest flop that shared its gated clock. The first try hung them directly
on that leaf. The tiles' clock pins lie up to 49 um from those flops, which
slowed two leaves to 214 ps of slew at TT against sign-off's 60 ps. With their
own buffers the worst clock slew at TT was 36.4 ps.

The slices are sinks whose insertion delay comes from their views. The routed
slice gives 332 to 423 ps at SS (``max_clock_tree_path``), so the top's
registers wait for it. With the builder's own choice of buffers (on the views
of the slice's tree on estimated wires, 390 to 436 ps) the slices' clock pins
got 237 ps of tree and the top's registers about 705 ps. With BUFx4 to BUFx24
and a BUFx24 root the slices' pins got 162 ps and the registers 551 ps, 155 ps
less, and that is the setting kept.

.. list-table:: The tree of the final run (the builder's figures at SS, on estimated wires)
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency
     - skew among registers
   * - ``core_clk``
     - 11,763, the four slices included
     - 452
     - 243 ps (slices' pins) to 603 ps
     - 163 ps by the timer over all edges and derates
   * - ``reg_clk``
     - 87
     - 15
     - 168 to 169 ps
     - 1.5 ps

``scan_en`` reaches its 12,241 pins through the buffer tree that repair built
at placement (731 buffers, 12 deep, fanout 46 at most).

Setup and hold repair then run with 20 ps of setup and 10 ps of hold margin,
after the constraints are read again with the tree built, so that the port
budgets count from the tree's mean arrival.

Routing
-------

Each port first gets a buffer of its own (272 ports in the final run), since
sign-off wants a buffer at every port that switches and repair at the earlier
stages takes out those that gain no time. Repair on global routes follows
with 15 ps of hold margin, then fillers and detailed routing on M2 to M7. The
router ends with no violation after 11 iterations, and with no antenna
violation (the kit's LEF states no antenna rules). Global routing ends with
no overflow and 10.9% of the tracks in use (983 mm of wire). About 2.1% of
the die asks for more than detailed routing is likely to fill, worst at 119%
near (204, 336) um, where the top's wires come down to the pins of
``u_slice1``.

A first route used the platform's layer adjustment of 0.25, which cut the
global router's capacity by a quarter and ended with 13 edges over, all with
free tracks. Without the adjustment, as at placement, there is no overflow.

.. list-table:: Setup and hold in the flow, final run (ps, worst of SS and FF)
   :header-rows: 1

   * - stage
     - parasitics
     - WNS
     - TNS
     - hold
   * - tree built, before repair
     - placement
     - -194.8
     - -610.5
     - -84.6
   * - two gates moved below their first buffer
     - placement
     - -169.5
     - -584.7
     - -84.6
   * - after repair
     - placement
     - -105.1
     - -1042.7
     - 7.5
   * - before repair
     - global routes
     - -58.8
     - -192.6
     - -24.3
   * - after repair, three gates a buffer later
     - global routes
     - -4.6
     - -11.2
     - 2.3
   * - routed
     - extracted
     - 24.9
     - 0
     - 4.8

The misses before routing are the scan enables of the slices
(``u_slice2/scan_en`` and ``u_slice3/scan_en``), which sign-off does not time
in the functional mode, and the enables of the clock gates below.

Hold takes many buffers: 8,675 at the tree and 10,919 on global routes,
19,594 in all against 11,846 flops. In an earlier run with 17,509 of them,
8,056 sat in front of scan inputs and 5,955 in front of data inputs. A chain's
flop feeds the next one's ``SI`` with no logic between, and the next flop's
clock can come later by the spread of the leaves (163 ps over all edges and
derates in the final run). Ordering the chains by clock leaf after the tree
should remove many of these buffers. It was not tried. A rebuild on the
slice's views of 18:17 stopped hold repair at the tree at its default cap of
a fifth of the cells (8,020 buffers), and hold stayed at -31.2 ps there and
-14.3 ps after routing. The cap is now lifted, and the same rebuild ends at
4.5 ps of hold and 21.0 ps of setup on extracted wires.

Clock gates early in the tree
-----------------------------

The enable of a clock gate is checked against the gate's own clock, which
comes early by as much as the tree below the gate takes. At the crossbar's
gate the enable comes from ``rdata1_valid`` with a 400 ps budget, and in one
of the middle runs the gate's clock came 207 ps before the mean arrival::

  Endpoint: u_crossbar.u_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
                        560.75  560.75   clock network delay (propagated)
                        400.00  960.75 ^ input external delay
                               1181.20   data arrival time
                        353.44 1242.44   clock network delay (propagated)
                        -84.96 1130.48   library setup time
                                -50.72   slack (VIOLATED)

The gates of ``u_read_issue`` (``clockgate$_364`` and ``clockgate$_365``)
behave alike, with their enable from ``rdreq_ready``. Their 25 flops each span
150 um, from the pending bits near the mapper to the request registers, so the
tree below each gate took 137 ps. These attempts followed, in order:

.. list-table:: Attempts on the clock gates' enables
   :header-rows: 1

   * - attempt
     - result
   * - the builder spends skew on data paths (``-useful_skew``)
     - no change, because the 30 ps skew limit leaves none to spend
   * - the builder copies clock gates
     - 893 copies, worst slack -76.0 to -72.6 ps and TNS four times worse;
       dropped
   * - a stronger tree (BUFx4 to BUFx24)
     - sign-off -21.0 ps at ``clockgate$_364``
   * - the first buffer below each missing gate moves above it
     - sign-off -3.9 ps at ``clockgate$_365``
   * - a gate still missing on global routes gets a buffer in front of its
       clock, which delays its flops too
     - slack passes (28.3 ps with two gates delayed), but in the whole run
       the read issue's 50 request registers, which are port registers, come
       67.8 ps after the mean arrival at SS against a limit of 44.5 ps

The last two steps are in the flow. In the final run the last one took in the
crossbar's gate as well. The gates' enables and the port skew of their flops
pull against each other, and the flow has no room left between them. The
change that frees both is in the RTL: a gate's enable should not depend on a
port's ready or valid in the same cycle. For ``rbe_read_issue`` a second
request register beside the south pins (a skid entry) would let ``free``
depend on registered state alone.

Sign-off
--------

.. list-table:: Sign-off runs on the routed top
   :header-rows: 1

   * - run
     - result
   * - layout and netlist checks on the first routes (placement, macros, grid,
       routing, antenna, size, equivalence, structure, corners, parasitics)
     - all pass
   * - timing on the first routes
     - setup 40.6 ps, hold 5.3 ps; 9 pins over the slew limit and 14 ports
       without a buffer, both mended as above
   * - timing with the slice's tree (strong tree, 10 ps hold margin)
     - setup 10.3 ps at SS, hold -1.9 ps at FF on ``rdata1_data[66]`` into
       ``u_crossbar.skid[337]``, which sign-off read 12 ps worse than the
       estimate on global routes; the hold margin on global routes went from
       10 to 15 ps
   * - first whole run, views of the slice's tree (24 minutes)
     - setup 9.7 ps, hold 2.5 ps, clock skew 33.9 ps, port skew 14.5 ps,
       clock slew 36.4 ps at TT, 1.757 beats per cycle; lock, design, bench,
       coverage, mutants and every layout, netlist and timing check of the
       top pass; no GDS of the slice yet, and the power check named no run
       of the bench
   * - second whole run, views and GDS of the routed slice of 17:49
     - pass: lock, design, bench, coverage, mutants, gatesim, size, equiv,
       rtl, structure, placement, macros, grid, routing, lvs, power, corners,
       parasitics, slack, electrical, sdc, constrained, exceptions; fail:
       clocks (port skew 67.8 ps at SS against 44.5), ir (3.32% against
       1.5%), crossings (three items of the configuration, since mended
       there)

The static drop of the second run is 23 mV at the permutation tiles and up to
21 mV at the spine's cells near them, fed over the 28 M9 pin shapes of each
rail. It is spread over the spine's north end rather than held at one pin, so
it comes from the grid as a whole (M5 to M7 straps in the spine, M8 and M9 at
a 25 um pitch) and not from the SRAMs' own connection. The flow runs no drop
analysis of its own, so it sets no resistance for M8 and M9.

The second whole run was stopped during drc, after 55 minutes with 300 of
its 343 windows checked, and gave no verdict; it had also used views of a
slice that was routed again afterwards.

Whole run on the final slice
----------------------------

The top was then rebuilt from the floorplan on the views of the slice that
signs off (5:3, 137.43 x 233.55 um): die 346.30 x 486.27 um, channels of
10.53 um, setup +21.0 ps and hold +4.5 ps on the flow's extracted wires, no
global-route overflow and no router violation. Its whole run, with
``--record`` and the top's rows taken out of signoff/pending, took 62 minutes
with ``-j 4``::

  PASS  crossings    9 of 9 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  FAIL  clocks       14 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.078359 ns (at most 0.04445), u_read_issue.rdreq_tag[2]$_DFFE_PP_/CLK at 0.6334, mean 0.555; 50 of 2012 port registers over
          fail port_skew/func/TT/core_clk: 0.052274 ns (at most 0.04445), u_read_issue.rdreq_strip[27]$_DFFE_PP_/CLK at 0.4884, mean 0.4361; 21 of 2012 port registers over
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 13.101 % (at most 1.5), 91.7 mV at u_slice1 (235.224, 365.545)
          fail drop/VSS: 12.953 % (at most 1.5), 90.7 mV at u_slice1 (235.211, 364.804)
  SIGNOFF FAIL rbe_top (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. Setup slack is +12.4 ps at SS and hold +7.6 ps at
FF; power on the workload is 194.1 mW with the macros; the whole design holds
139,834 cells at both levels. The two failures stand in signoff/pending. The
drop is now at the slices and far above the 3.3% of the run before, so it
comes from the way the top's grid feeds the slices' M5 supply pins (M6 straps
at a 10.8 um pitch over each slice) rather than from the spine. This was not
analysed further.

The project's flat run (``make check-flat``) on the two whole runs gives
setup +30.9 ps and hold +0.1 ps in the functional mode, both passing, but a
clock skew of 241.6 ps at SS over all 47,285 sinks of ``core_clk`` (earliest a
slice SRAM at 456.7 ps, latest a top register at 698.4 ps) against the
specification's 100 ps, and 698.4 ps of insertion against 450 ps.

Port registers, drop and hold buffers
-------------------------------------

The three misses of that run had causes in the design rather than in the
router's settings, and each was taken up at the stage that made it. Every
trial below rebuilt the top from synthesis on the same slice views (about a
minute at eight threads) and was judged by ``signoff run --only clocks,slack``
and ``--only ir``, each in a folder of its own.

*Drop.* Sign-off fed each rail over its M9 pin shapes, which pdngen put at the
north and south edges of the die, so the current crossed up to 243 um of M9.
The spine's middle read 12.2% as well, so the grid as a whole and not the
slices' connection was at fault. The grid now follows the bump plan: each
rail's bumps on a 50 um grid, the two grids half a pitch apart and centred on
the die, five 1.8 um M9 straps under each column of bumps and M8 across them
in threes. The floorplan writes the 16 um pads' footprints as feed points,
which signoff/rbe_top.toml includes. The remaining drop sat in the slices'
own M5 straps: the analysis joins a hardened block's current to the middle
and the ends of each of its supply pin shapes, and a full-height 0.12 um M5
strap between there and the next M6 crossing carried 0.44 mA over 7.4 um,
12.6 mV on its own::

  M5 segment 323.196, 113.704 to 323.196, 121.095 um: 0.44 mA, 12.6 mV
  M5 segment 204.204, 232.120 to 204.204, 237.858 um: 0.46 mA, 10.3 mV (VSS, a slice's top edge)

A pair of M6 straps (VSS and VDD) now crosses each row of slices at its
middle, and another runs just inside each slice edge that the regular M6
straps leave more than 1.5 um away (the two edges along the channel).

*Port skew and the gates' enables.* The crossbar's gate opened on
``rdata*_valid``, 400 ps into the cycle, while its own clock came about
200 ps before its registers': the gate's enable missed, and the cure of
moving the gate below its first buffer left it driving that buffer's load
(167 ps of slew), which made the read-data skid registers late. The read
issue's inferred gates did the same with ``rdreq_ready``. The skid buffers
now run on the free clock, so the crossbar's gate opens on registered valid
flags, and synthesis leaves the request registers without a gate (review row
DR21). No gate then needed to be moved or delayed.

*Hold buffers.* The top's chains were cut by place alone and mixed the
branches of 16 gates, and 6,473 endpoints, most of them scan inputs, took
13,493 buffers in one round on global routes. After the tree, the flow now
orders each chain's inner flops by falling clock arrival, leaf by leaf, so
that no scan input comes from a flop clocked later than its own. In the first
trial this moved 7,300 scan inputs, and the buffers in front of scan inputs
fell from 10,762 to about 800. Most of the others stood on the read-data
paths into the late skid registers and on the slices' drain outputs into the
spare path, and about 6,800 of them went with the RTL change (8,963 hold
buffers in all, 780 of them on scan inputs).

.. list-table:: Trials on the routed top (sign-off's figures; ps unless given)
   :header-rows: 1

   * - trial
     - setup
     - hold
     - port skew at SS
     - drop VDD / VSS
     - hold buffers
     - rows
   * - whole run of 1080ee5 (pins at the die edge)
     - 12.4
     - 7.6
     - 78.4, 50 registers over
     - 13.1% / 13.0%
     - 25,835
     - 41.1%
   * - bump feeds, chains by arrival, request registers ungated
     - -1.4
     - 3.6
     - 61.4, 846 over
     - 2.31% / 2.54%
     - 15,888
     - 37.7%
   * - skid registers without gates (synthesis), M6 pair at the slices'
       middle
     - -6.7
     - 9.6
     - 50.9, 455 over
     - pass / 1.89%
     - not counted
     - not counted
   * - skid buffers on the free clock (RTL), M6 pairs also at the channel
       edges, 0.544 um wide
     - 38.3
     - 5.6
     - 12.6, none over
     - 0.97% / 1.43%
     - 8,963
     - 34.6%

The setup misses of the middle trials were on input paths (``rdata1_data``
into a skid register, ``rdreq_ready`` into ``u_read_issue.pending``), where
registers clocked off the mean either took hold buffers that set-up could not
afford or lost part of the port budget. The last trial is the flow of commit
7ab4f58. The limit on the drop is 1.5%, so VSS keeps 0.07 points.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_RECORD=--record`` then ran on a fresh clone of commit
a6c8c1b with an empty build folder, at eight layout threads: synthesis,
both levels to GDS, the slice's views, the slice's whole run, the top's whole
run, the netlist simulations and the project's own checks. The slice came out
the same as before to the last figure, and the top's routed DEF was the same
file as that of the last trial above. The slice's run took 25 minutes and the
top's 63, both with ``-j 4``. The top's drc, which runs beside the other
checks, took all 63 minutes. The clone has no locked limits beside it, so its lock
check had nothing to compare; the project's own checkout compares them.

Excerpt of the top's report::

  PASS  rebuilt      1 of 1 items passed
  PASS  crossings    9 of 9 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 1575 points of power.sources; VSS at the 1500 points of power.sources
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: 255269 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS rbe_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

.. list-table:: Main figures of the top's whole run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over both modes
     - +38.3 ps at SS (``rdreq_ready`` into ``u_read_issue.pending[8]``)
   * - hold slack, worst over both modes
     - +5.6 ps at FF (``rdata1_data[213]`` into a skid register)
   * - port skew
     - 12.6 ps at SS against 44.5 ps, no port register over
   * - clock slew at TT
     - 38.4 ps against 60 ps
   * - static drop at TT
     - 0.97% on VDD, 1.43% on VSS (10.0 mV at ``u_slice3``) against 1.5%
   * - power on the workload
     - 193.2 mW, 179.9 mW of it in the macros and the slices
   * - cells
     - 31,050 of the top's own after synthesis, 139,808 at both levels
   * - wire
     - 867 mm, no router violation, DRC and LVS pass

The project's own checks ran on the same two whole runs (``make
own-checks``)::

  CHECK utilization_slice PASS 54.15% 49%..58%
  CHECK utilization_top PASS 34.58% 40%
  CHECK vt_share_slice PASS 0.00% 35%
  CHECK vt_share_top PASS 0.00% 35%
  CHECK idle_power PASS 11.88% 15%
  CHECK ir_total PASS 1.828% 2.5%
  CHECK flat_setup_func PASS 11.4ps 0ps
  CHECK clock_skew_SS FAIL 122.8ps 100ps
  CHECK clock_insertion_SS FAIL 540.8ps 450ps
  CHECK flat_hold_func PASS 2.9ps 0ps
  CHECK clock_skew_FF PASS 73.1ps 100ps
  CHECK flat_setup_shift PASS 5408.3ps 0ps
  CHECK flat_hold_shift PASS 2.9ps 0ps

``make signoff`` therefore ended with a failure status after 115 minutes, on
these two misses alone, and every step ran. Idle power went from 6.3% to
11.9% (the top's own idle power from 2.36 to 4.95 mW), because the read-data
skid buffers now clock in every cycle. Across the levels the skew fell from
241.6 to 122.8 ps and the insertion from 698.4 to 540.8 ps, with the top's
registers no longer held back by late gates. The earliest sink is still a
slice SRAM (418.0 ps) and the latest is now the clock pin of the spare map
``u_spare_path.g_map[0]`` (540.8 ps), whose own buffer hangs beside a flop
32 um away. A trial in a folder of its own hung the top's six SRAM buffers
two levels above their flops' leaves instead of one (``--only
parasitics,slack,clocks,electrical`` and ``make check-flat`` on it): slack
and clocks still passed (setup +47.1 ps, hold +5.4 ps), and the skew fell to
105.8 ps and the insertion to 525.3 ps, but the latest sink was then a
register inside slice 2 (525.3 ps) against the same slice SRAM at 419.5 ps.
What is left of the skew lies between a slice's own SRAMs and its flops, so
the next step is in the slice's tree, and the trial was not kept. The
insertion bound cannot be met with the slices' own trees of 300 to 420 ps.
Both misses stand in signoff/pending.

The top on the 3:2 slices
-------------------------

With the slice rearranged at 3:2 (146.286 x 219.240 um, runs record "Clock
tree and routing of the slice"), the floorplan set the spine at 61.51 um, the
channel at 11.88 um and the die at 364.01 x 459.00 um, 167,082 um2 against the
168,400 um2 kept from the RTL freeze. The power grid stopped at once::

  [ERROR PDN-0185] Insufficient width (450.36 um) to add straps on layer M6 in grid "core" with total strap width 1.2 um and offset 449.4 um.

The north slices' top edge now lies on the core's edge, so the M6 pair just
inside it reached past the core. Once that pair moved inwards, the pair across
the middle of the south slices (at 113.94 um) fell on a group of the core
grid's M6 straps, and pdngen dropped its VDD strap, which the floorplan's own
check caught. Each pair now moves inwards to fit the core and just past any
core group that it would meet, and the check asks for both rails on M6 within
2 um of each slice's middle. On the slices of commit 1cc1f04 the top routed
with no violation, and sign-off's slack, electrical and clocks checks passed
with setup +42.1 ps, hold +4.4 ps and port skew 10.9 ps.

Clean run at 3:2, and the VSS bumps
-----------------------------------

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 8a9d34b
(the 3:2 slice and the shorter clock trees) gave SIGNOFF PASS for the slice
and, for the top, 28 passing checks and one failure::

  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 1.6007 % (at most 1.5), 11.2 mV at port_buffer9072 (194.643, 5.94)
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL rbe_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, faults, record

The bump rows are centred on the die and alternate between the rails. On the
486 um die of the 5:3 slices the bottom row was VSS's, 18 um above the edge.
On the 459 um die it falls to VDD, at 29.5 um, and the nearest VSS row stands
at 54.5 um, 48 um from the port buffers of the spare path at the spine's south
end. The floorplan now gives VSS the die's bottom row and every second row
above it. A run of the drop check alone on the rebuilt top (commit cf22bbb)::

  PASS  ir           2 of 2 items passed
  drop/VDD  0.84014 % (at most 1.5), 5.88 mV at u_spare_path.g_map[1].u_map.u_macro (188.212, 25.488)
  drop/VSS  1.0044 % (at most 1.5), 7.03 mV at u_spare_path.g_map[1].u_map.u_macro (188.212, 25.104)

Both rails now keep about half a point of margin, and the hot spot of both is
the spare map beside the south pins.

.. list-table:: Main figures of the top, run of 8a9d34b
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst over both modes
     - +60.9 ps at SS, +12.9 ps at FF
   * - port skew, clock skew, clock slew at TT
     - 24.2 ps (against 44.5 ps), 51.7 ps, 40.9 ps
   * - power on the workload
     - 191.3 mW, 178.6 mW of it in the macros and the slices
   * - die, wire
     - 364.01 x 459.00 um (167,082 um2), 821 mm, no router violation
   * - hold buffers
     - 3,662: 1,345 on read-data ports into the crossbar, 1,288 on other
       register paths, 384 on other input ports, 334 on the slices' drain
       outputs into the spare path, 234 on scan links, 77 into SRAM pins

The project's flat check on the same two runs passed every bound: clock skew
49.9 ps at SS and 43.5 ps at FF, insertion 428.8 ps, flat setup +57.9 ps and
hold +9.4 ps in both modes.

Closure run from a clean checkout
---------------------------------

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit fbb4eb4,
with an empty build folder, rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS at both. The slice's run took 26 minutes, the top's 61, the drc
check being its last. Excerpt of the two verdicts and of the top's report::

  SIGNOFF PASS rbe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed, 1098 s
    drop/VDD  1.1084 % (at most 1.5), 7.76 mV at port_buffer9086 (194.643, 5.13)
    drop/VSS  1.4027 % (at most 1.5), 9.82 mV at port_buffer9072 (194.643, 5.94)
  PASS  drc          3 of 3 items passed, 3659 s
  SIGNOFF PASS rbe_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The netlist simulations and the project's own checks then passed, each after
being seen to fail on its bad input: scan shift through every chain at both
levels, the four-state run of the top, and::

  CHECK utilization_slice PASS 54.17% 49%..58%
  CHECK utilization_top PASS 34.79% 40%
  CHECK vt_share_slice PASS 0.00% 35%
  CHECK vt_share_top PASS 0.00% 35%
  CHECK idle_power PASS 11.55% 15%
  CHECK ir_total PASS 2.090% 2.5%
  CHECK flat_setup_func PASS 57.9ps 0ps
  CHECK clock_skew_SS PASS 49.9ps 100ps
  CHECK clock_insertion_SS PASS 428.8ps 450ps
  CHECK flat_hold_func PASS 9.4ps 0ps
  CHECK clock_skew_FF PASS 43.5ps 100ps
  CHECK flat_setup_shift PASS 5424.2ps 0ps
  CHECK flat_hold_shift PASS 9.4ps 0ps

The layouts are those of commit cf22bbb: the top has the same 3,662 hold
buffers, and its timing, power and wire figures equal those of the run of
8a9d34b in the table above, with runs/signoff.csv renewed from this run.

The VSS drop keeps 0.097 points of margin, less than the 0.1 point that the
margins call for. The drop check alone on cf22bbb had read 0.84% on VDD and
1.00% on VSS, both at the spare map ``u_spare_path.g_map[1]``. The whole run,
on the same layout, reads 1.11% and 1.40% at the port buffers of the spare
outputs, 5 to 6 um above the die's south edge. The difference between the two
runs was not traced. The hot spot lies 24 um below the bottom bump row
(29.5 um), among the buffers of the 1,100 south ports at the spine's south
end, so the current of those buffers and of the spare path beside them
reaches a bump only through the straps below the row. What would widen the
margin, untried: straps of both rails closer to the south edge, the south
port buffers spread along the edge instead of gathered at the spine, or a
bump row nearer the edge.

The drop check alone and in the whole run
-----------------------------------------

The difference was traced on two rebuilt checkouts, each with ``make gds
views top-gds`` and ``signoff run signoff/rbe_top.toml --only ir`` (which
also runs the activity and power steps that the drop check reads). Both gave
the same routed DEFs at both levels, byte for byte.

.. list-table:: VSS drop of one layout (release 1.0's top)
   :header-rows: 1

   * - run
     - slice runs in the build folder
     - instance power given to the solver
     - VDD
     - VSS
   * - cf22bbb, drop check alone
     - none
     - 27.95 mW, each slice 0 W
     - 0.840% at the spare map
     - 1.004% at the spare map
   * - a507fed, drop check alone
     - both levels' whole runs
     - 191.28 mW, each slice 40.83 mW
     - 1.108% at ``port_buffer9086``
     - 1.403% at ``port_buffer9072``
   * - a507fed, whole run
     - both levels' whole runs
     - 191.28 mW, each slice 40.83 mW
     - 1.108% at ``port_buffer9086``
     - 1.403% at ``port_buffer9072``

The solver's inputs differ only in the four slices' power. The top counts each
slice with the power of the slice's own sign-off run, read from
``build/signoff/rbe_slice``. The clone in which the check first ran alone had
no slice run there, so each slice entered at 0 W, and the check passed with
no note that it had left them out. The same 40,686 instances, 1,350 VSS feed
points and layer resistances went into all three runs. In a whole run the
levels check fails when the slice's run is missing, so a signed-off figure
always counts the slices. The top's drop is the whole run's, 1.40% on VSS, and
a run of the drop check alone only counts where the slice's run is in place.
