Integration notes
=================

The rebuild engine (``rbe_top``) is one hard block of 364.014 x 459.000 um in
ASAP7 in release 1.0 and 363.150 x 456.300 um in release 1.1's design, with
four hardened slices inside it. The slice is sized from its synthesis, so the
gated RTL of release 1.1 gave a smaller outline, and with it a new bump map. It talks to the host on its north
edge (descriptors, completions, register port) and to the drive DMA on its
south edge (read requests, read data, spare writes). The ports and registers
are given in the interface specification, and the design behind them in the
specification. These notes list what the surrounding chip must do and what it
receives with the block.

Two revisions are delivered, the frozen design and the ECO revision with the
drain age rule. Both have the same pins, outline, power grid and bump plan
(see Revisions below). The README gives the sign-off status of each level.
Every figure in these notes names the run it comes from, and every timing and
power figure is an estimate, because the SRAMs' views are typical only (see
Estimates below).

Clocks
------

========  ========  ==========================================================
clock     period    notes
========  ========  ==========================================================
core_clk  889 ps    every port except the register port
reg_clk   5.0 ns    the register port, asynchronous to ``core_clk``
========  ========  ==========================================================

Both clocks must run while their resets are asserted, because every
functional register has a synchronous reset and the synchronizers need
edges. In scan shift both clocks run at 10 ns. The engine gates ``core_clk``
inside, so little of its clock tree toggles while it is idle.

Both clock pins are on the north edge, ``core_clk`` on M5 at x = 186.2 um and
``reg_clk`` on M7 at x = 184.1 um. The engine has its own clock trees, and the
Liberty views give each clock pin's insertion delay as its minimum and
maximum clock tree path. The chip's tree should take the pin as a sink with
that delay, so that the engine's registers are balanced with their
neighbours. The figures below are for a rising edge with a 20 ps transition
at the pin, from the views written from the routed design of the clean run
of commit fbb4eb4. The slice's figure is for its own pin, inside the top.

==========  ======  ================  ================  ================
pin         level   SS                TT                FF
==========  ======  ================  ================  ================
core_clk    top     347.7 to 419.1    263.6 to 323.0    216.5 to 269.3
reg_clk     top     108.7 to 120.9    84.4 to 95.1      70.1 to 79.9
core_clk    slice   198.3 to 250.8    151.0 to 189.7    122.5 to 155.9
==========  ======  ================  ================  ================

All figures are in ps. The project's flat check of the clean run of commit
8a9d34b measured 428.8 ps from the top's ``core_clk`` pin to the latest sink
at either level at SS, and 49.9 ps of skew over all sinks (README).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted at any
time, without regard to either clock. Each must stay asserted for at least four
cycles of its own clock (3.6 ns for the core, 20 ns for the register port). The
two can be asserted and released in any order, and at power-up both are
asserted together.

==============  ==============================================================
reset           effect
==============  ==============================================================
``core_rst_n``  Every stripe in flight and every queued descriptor is dropped
                without a completion. The registers return to their reset
                values, so ``CTRL.enable`` is 0 and ``WIDTH`` is 16. The tables
                keep their contents. The core ports neither accept nor offer a
                transfer from the assertion until about three cycles after the
                release. A register access in flight waits and is then carried
                out.
``reg_rst_n``   The register side returns to idle and ``reg_ack`` falls. The
                core keeps running, and the registers and tables keep their
                contents. An access in flight is carried out once or not at
                all.
==============  ==============================================================

Software sequence
-----------------

At start-up, software does the following.

1. Write the permutation table row and the rows of both spare maps for each
   ``stripe[7:0]`` that it will use. The tables hold no defined value after
   power-up.
2. Write ``WIDTH`` if the stripe width is not 16.
3. Set ``CTRL.enable``. Descriptors are then taken.

``WIDTH`` must change only while ``STATUS.busy`` is 0, and a table row must not
be written while a queued or admitted stripe uses it. Every descriptor gets
exactly one completion, in the order in which stripes finish. A completion
with status ``rebuilt`` means that every spare write of the stripe has been
accepted, so the rebuilt strips can be read from spare space.

After a core reset the descriptors that were queued or in flight have been
dropped, and reads issued before the reset may still return. Software must
let the drive side finish or abort those reads first, then rewrite ``WIDTH``
if needed and set ``CTRL.enable`` with a new access, and then resubmit the
dropped descriptors. A new access is one whose ``reg_req`` rises more than
four ``core_clk`` cycles after the release of ``core_rst_n``, since an earlier
``CTRL`` write, including every one in flight across the reset, may leave the
engine disabled. A ``CTRL`` or ``WIDTH`` write acknowledged within three
``reg_clk`` cycles after the assertion may have been undone by the reset, so
software that cannot rule this out reads the register back. Beats that still
arrive for a slot that is not busy are dropped and counted in ``DROPPED``.

A register port reset needs no action beyond repeating an access whose
acknowledge was not seen. Every access is idempotent.

Drive side
----------

The drive DMA takes strip read requests on ``rdreq_`` and returns data on
``rdata0_`` and ``rdata1_``.

* It returns every beat (0 to 31) of every request exactly once, with the
  request's tag.
* Beats may come in any order, on either stream, and strips may interleave.
* It returns nothing that was not requested. After a core reset, old reads
  must finish or be aborted before software enables the engine again.

The engine's throughput target of 1.6 beats per cycle assumes both streams
busy and each strip returned as 32 beats in order on one stream. Read data
arrives with a budget of 400 ps, because the drive DMA sits across the die.

Spare side
----------

Rebuilt strips leave on ``spare0_`` (slices 0 and 2) and ``spare1_`` (slices 1
and 3), each strip as its 32 beats in beat order. With two lost strips in a
stripe, the two strips' beats alternate by beat number. Beats of different
stripes interleave on a stream. The spare side may hold ``ready`` low for any
time. The engine then stops draining and, once its slots are full, stops
admitting stripes, but it never drops a beat.

Scan
----

Scan is full, with 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits
3:0 are the top's own chains and bits ``4+4k+3`` to ``4+4k`` are slice ``k``'s.

* Every chain flop is an ``SDFH``, whose ``QN`` output inverts the data at each
  stage. Patterns must account for the inversion along each chain.
* ``test_mode`` = 1 holds the synchronized resets released, and ``scan_en`` = 1
  shifts. ``scan_en`` is also the clock gates' test enable, so every gate is
  open during shift.
* No chain mixes clocks. One of the top's four chains is on ``reg_clk``.
* Every flop is on a chain except six of the top's reset synchronizer flops
  and four of each slice's, as the interface specification (Test) lists.
* ``test_mode`` and ``scan_en`` must be 0 in functional use.

Pins
----

Every signal pin of the top lies on the north or the south edge, on M5 and M7
in turn, one every 0.384 um on each layer. The table gives each group's span
along its edge, measured from the die's west edge, from the top's LEF of the
clean run of commit fbb4eb4. The north pins face the host and sit at the
spine's north end, and the drive-side pins are centred on the spine along the
south edge.

=========================================  =====  =====  ===================
group                                      pins   edge   x (um)
=========================================  =====  =====  ===================
``scan_en``, ``scan_in``, ``scan_out``     41     north  156.480 to 166.496
``test_mode``                              1      north  162.624
``reg_``, ``reg_clk`` and ``reg_rst_n``    81     north  170.448 to 185.832
``core_rst_n``                             1      north  186.048
``core_clk``                               1      north  186.192
``desc_``                                  52     north  189.120 to 198.888
``cpl_``                                   36     north  199.104 to 205.800
``spare0_``                                303    south  52.176 to 110.184
``rdata0_``                                273    south  123.456 to 175.712
``rdreq_``                                 52     south  175.824 to 188.136
``rdata1_``                                273    south  188.352 to 240.608
``spare1_``                                303    south  253.776 to 311.784
total                                      1417
=========================================  =====  =====  ===================

The top routes signals up to M7, and M8 and M9 carry only power, so the
chip's wires reach the pins from the north or the south on M5 to M7. The
slice's 566 pins lie on its west edge on M4, and the top mirrors the west
slices so that every slice's pins face the spine.

Port timing
-----------

The block's constraints give each interface an outside delay, which holds in
both directions, so a ready has its stream's budget. It counts from the mean
clock arrival at the engine's registers once the tree is built, and the other
side is taken as a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. In scan
shift the tester takes 40% of the 10 ns period on each side.

The Liberty views state the same budgets in the chip's terms, relative to the
rising edge at the block's clock pin, and they include the engine's own clock
tree. Most setup times are therefore negative, because at SS the engine's
registers are clocked about 400 ps after the pin. The table gives the worst figure over
each group's pins, at a 20 ps transition on data and clock and a 4 fF load,
from the views written from the routed top of the clean run of commit
fbb4eb4. Clock to output is the latest at SS and the earliest at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 12 26

   * - pins
     - dir
     - outside delay
     - setup at SS
     - hold at FF
     - clock to output, SS latest / FF earliest
   * - ``desc_`` inputs
     - in
     - 320
     - -16.0
     - 194.8
     -
   * - ``desc_ready``
     - out
     - 320
     -
     -
     - 725.4 / 348.7
   * - ``cpl_ready``
     - in
     - 320
     - -111.3
     - 180.9
     -
   * - ``cpl_`` outputs
     - out
     - 320
     -
     -
     - 708.4 / 309.2
   * - ``rdreq_ready``
     - in
     - 445
     - -77.6
     - 161.7
     -
   * - ``rdreq_`` outputs
     - out
     - 445
     -
     -
     - 652.6 / 335.0
   * - ``rdata0_``, ``rdata1_`` inputs
     - in
     - 400
     - -102.6
     - 198.4
     -
   * - ``rdata0_ready``, ``rdata1_ready``
     - out
     - 400
     -
     -
     - 679.9 / 357.5
   * - ``spare0_ready``, ``spare1_ready``
     - in
     - 355
     - -54.9
     - 185.2
     -
   * - ``spare0_``, ``spare1_`` outputs
     - out
     - 355
     -
     -
     - 682.6 / 280.7
   * - ``reg_`` inputs, on ``reg_clk``
     - in
     - 2000
     - 143.4
     - 51.9
     -
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 2000
     -
     -
     - 283.2 / 128.7

All figures are in ps. The top's views leave out the exceptions between its two
clocks, which only the register port's crossings inside the block use, so
the views can be somewhat tighter than the block.

Supplies and power
------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its views are
characterized at 0.63 V and 100 C (SS), 0.70 V and 25 C (TT) and 0.77 V and
0 C (FF).

The block is fed from bumps above it. Each rail's bumps stand on a 50 um
grid, the two grids lie half a pitch apart in both directions and are centred
on the die, and the die's bottom row is VSS's. That gives 56 VDD and 54 VSS
pads of 16 um, by the floorplan of the clean run of commit fbb4eb4 and by the
bump plan in the hand-off folder.

=====  ====  ===================================  ===================================
rail   pads  pad centre columns, x (um)           pad centre rows, y (um)
=====  ====  ===================================  ===================================
VDD    56    7, from 32.007 to 332.007 every 50   8, from 54.5 to 404.5 every 50
VSS    54    6, from 57.007 to 307.007 every 50   9, from 29.5 to 429.5 every 50
=====  ====  ===================================  ===================================

Each column of pads lands on five 1.8 um M9 straps of its rail at a 3 um
step, so M9 alternates between VDD and VSS every 25 um. M8 crosses the
columns in groups of three such straps, every 25 um for each rail, with one
more VSS group near the die's south edge. The bump
plan (``rbe_top.bumps.toml``) gives each pad's footprint as the 25 points at
which sign-off feeds the rail. The LEF's supply pins are only the M8 and M9
strap ends at the die's edge, so the chip's bump map must follow the bump
plan rather than the LEF.

The static drop budget is 2.5% of the supply on each rail at TT, from the
bumps to the cells, shared between the levels because their drops add
(specification, IR drop and macro power). The top gets 1.5% (10.5 mV) from
the bumps to the slices' M5 supply pins and its own cells, and each slice
1.0% (7.0 mV) from its M5 pins. The chip's package and anything above the
bumps are outside this budget.

========  ======  =====  =================  ======================================
revision  level   rail   static drop at TT  run
========  ======  =====  =================  ======================================
frozen    slice   worst  0.69% (4.8 mV)     closure run of commit fbb4eb4
frozen    top     VDD    1.108% (7.76 mV)   closure run of commit fbb4eb4
frozen    top     VSS    1.403% (9.82 mV)   closure run of commit fbb4eb4
ECO       slice   worst  0.700% (4.90 mV)   ECO sign-off with ``--record`` at
                                            commit bae4c4d
ECO       top     VDD    1.127% (7.89 mV)   ECO sign-off with ``--record`` at
                                            commit bae4c4d
ECO       top     VSS    1.425% (9.97 mV)   ECO sign-off with ``--record`` at
                                            commit bae4c4d
========  ======  =====  =================  ======================================

The top's hot spots lie at the port buffers beside the south pins
(``port_buffer9086`` and ``port_buffer9072``, at x = 194.6 um). The top's VSS
drop keeps 0.097 points against its 1.5% in the frozen revision and 0.075 in
the ECO revision. The sum over both levels is 2.090% (frozen) and 2.125%
(ECO) against the 2.5% budget (the project's own check, ``make
own-checks``).

Power is taken at TT on the testbench's workload run, with extracted
parasitics and the specification's assumed macro power (2.0 mW for each
256x128 macro, 1.2 mW for each 256x64 and 0.8 mW for each 256x32, 70.4 mW for
all 38). It is the mean over the run, not a peak.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - value
     - run
   * - engine on the workload, frozen
     - 191.3 mW
     - closure run of commit fbb4eb4 (runs/signoff.csv)
   * - one slice on the workload, frozen
     - 40.8 mW
     - closure run of commit fbb4eb4 (runs/signoff.csv)
   * - engine on the workload, ECO
     - 194.6 mW
     - ECO sign-off with ``--record`` at commit bae4c4d (runs/signoff.csv)
   * - one slice on the workload, ECO
     - 41.7 mW, 33.2 mW of it in its macros
     - ECO sign-off with ``--record`` at commit bae4c4d
   * - idle standard-cell power against the
       workload's
     - 11.55% (frozen), 10.96% (ECO), against at most 15%
     - the project's own checks, closure run of commit fbb4eb4 (frozen) and
       ``make eco-own-checks`` on the ECO sign-off runs (ECO)

Revisions
---------

The frozen revision gives a fold priority over a drain read on a bank in
every cycle. The ECO revision adds the drain age rule of the specification
(Drain age rule (late change)). A drain read that has lost eight cycles
running wins the next arbitration, which stops spare writes from starving
under heavy interleave. The rule awaits the customer's approval, so both revisions are
delivered, and the chip can take either without any change around the block.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - item
     - frozen
     - ECO
   * - RTL
     - frozen at commit 7075167
     - the frozen RTL with the age rule's patch of
       ``rbe_bank_arbiter`` and ``rbe_slice``
   * - slice layout
     - the routed slice
     - the routed slice after the ECO, with at most
       300 cells added or moved and its clock tree,
       macros, power grid and pins kept
   * - top layout
     - the routed top
     - the same netlist, DEF and SPEF, with the ECO
       slices in its GDS and views
   * - pins, outline, bumps, registers
     - the same in both
     - the same in both
   * - longest drain read wait, slice bench
     - 518 cycles
     - 10 cycles, the bound of the rule
   * - longest spare-write interval of one
       stripe, workload
     - 255 cycles
     - 13 cycles
   * - throughput, workload
     - 1.742 beats per cycle
     - 1.721 beats per cycle

The interval and throughput figures come from the specification (Drain age
rule (late change)). Every port, every field, the data of each spare write
and every order rule of the interface specification hold in both revisions,
and software sees no difference. Only the timing of drain beats, spare
writes and beat credits changes (interface specification, Drain age rule).
The ECO revision changes no port budget and no pin. Its figures, from the
ECO sign-off with ``--record`` at commit bae4c4d and the project's own checks
on those runs:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - frozen (closure run of fbb4eb4)
     - ECO
   * - slice, setup at SS / hold at FF
     - +237.4 ps / +9.4 ps
     - +67.0 ps / +9.5 ps
   * - top, setup at SS / hold at FF
     - +60.9 ps / +12.9 ps
     - +60.9 ps / +12.9 ps
   * - top, port skew of ``core_clk`` at SS
     - 24.2 ps
     - 24.3 ps
   * - flat clock, insertion at SS / skew at SS
     - 428.8 ps / 49.9 ps
     - 430.8 ps / 51.9 ps
   * - slice layout
     - the routed slice
     - 271 cells added, 30 removed, none moved, 364 nets routed again

The Liberty views of the ECO revision are written from its own databases, so
their clock pin insertion delays may differ from the table above by the few
picoseconds that the flat check shows; the table's figures are the frozen
revision's.

Estimates
---------

The SRAM macros have typical Liberty views only (25 C, 0.7 V), so the SS and
FF views carry a 10% derate on the macros. Every timing figure that passes
through them, in both levels' views and in sign-off, is an estimate. The
power and drop figures use the specification's assumed macro power rather
than a characterized one, so they are estimates too. The kit ships no layout
of the SRAMs, so the GDS holds them as empty cells, which sign-off takes as
black boxes with their LEF pins.

Hand-off views
--------------

``make handoff`` writes one folder for each revision, ``build/handoff/frozen``
and ``build/handoff/eco``, each with a folder for each level, ``rbe_slice`` and
``rbe_top``. ``make handoff-frozen`` and ``make handoff-eco`` write one
revision. A README.txt in each revision folder lists every file with the
build file that it was copied from. A missing source stops the target with
its name before anything is copied.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``LEVEL.gds``
     - The merged layout. The top's holds the slices' layout, and the SRAMs
       are empty cells.
   * - ``LEVEL.lef``
     - The abstract, with pins and obstructions.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,
       ``LEVEL_FF.lib``
     - One timing view for each corner, each written in a session of its
       own from the functional constraints without the neighbours' driving
       cells, so that no driver is counted into the arcs. The top's views read
       the slices' views of the same corner.
   * - ``LEVEL.v``
     - The routed netlist, with tap and filler cells.
   * - ``LEVEL.spef``
     - The extracted parasitics. The kit has one set of extraction rules, so
       one file serves every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``,
       ``rbe_common.sdc``
     - The constraints of both modes and the common file that both source.
   * - ``rbe_top.bumps.toml``
     - The top's bump pads as sign-off's feed points.

In the ECO revision the slice's files come from the ECO database. The top's
netlist, SPEF and constraints are the frozen top's, its GDS holds the ECO
slices, and its LEF and Liberty are written from the frozen top's routed
database with the ECO slices' views of each corner.

The SDC files source the sign-off command's procedures
(``/opt/signoff/sdc.tcl``), which set each port budget against the register
clock pin nearest the mean arrival. Another timer needs that file, or the
budgets restated against the clock with the insertion delays above.

The frozen revision's folder was made from the build of the clean run of
commit fbb4eb4, with the top's views written from its routed top in about five
seconds a corner. The ECO revision's folder was made by ``make handoff-eco``
from the ECO layout of commit a839b1c's stage on that build.
