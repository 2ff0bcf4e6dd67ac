Timing constraints
==================

The rebuild engine is constrained in two modes at each level. The functional
mode runs ``core_clk`` at 889 ps and, at the top, ``reg_clk`` at 5.0 ns. The
scan shift mode runs every clock at 10 ns. Each block has one SDC file for each
mode, and the two levels share one file with the derates, the drivers and the
loads. The flow builds both levels from the functional files, and sign-off
times every mode at the slow and fast corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - block
     - functional
     - shift
   * - ``core_clk``
     - top and slice
     - 889 ps
     - 10 ns
   * - ``reg_clk``
     - top
     - 5.0 ns
     - 10 ns

The two clocks come from their own ports and are unrelated in both modes. In
shift the tester drives them from its own sources, so we keep the register
port's crossings asynchronous there as well. No scan chain mixes the clocks.

Every clock has an uncertainty of 27 ps for setup and 8 ps for hold. On-chip
variation is a derate of 5% early and late on every cell and net. The SRAM
macros have only a typical timing view, which is used at every corner, so
their cell delays carry 10% early and late instead.

Ports
-----

The other side drives every input, clocks included, through a
``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF. The driver is a
regular-threshold cell, so every session that reads the constraints loads the
kit's regular-threshold buffer library, even where the design uses only LVT.

Port budgets are outside delays. They count from the mean clock arrival at the
block's registers, not from the clock pin, so a budget means the same before
and after the clock tree. Before the tree the clock is ideal and the delay is
set against the clock. Once the tree is built the flow sets
``clock_tree_built`` and reads the constraints again, and each delay then
takes as its reference the register whose clock arrives nearest the mean. Every
minimum outside delay is 0.

.. list-table:: Functional budgets of the top
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside delay
   * - read data
     - ``rdata0_*``, ``rdata1_*``
     - ``core_clk``
     - 400 ps
   * - strip read requests
     - ``rdreq_*``
     - ``core_clk``
     - 445 ps
   * - spare writes
     - ``spare0_*``, ``spare1_*``
     - ``core_clk``
     - 355 ps
   * - descriptors and completions
     - ``desc_*``, ``cpl_*``
     - ``core_clk``
     - 320 ps
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
   * - test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``; ``reg_clk`` for ``scan_in[3]``, ``scan_out[3]`` and
       ``scan_en``
     - 100 ps

Each interface's budget holds in both directions, so a ready has the budget
of its stream. The read data budget is the largest because the drive DMA sits
across the die. The figures are the specification's.

The test ports carry no data in functional use, but the scan flops' ``SI``
and ``D`` checks do not depend on ``scan_en``, so their paths are timed anyway.
We give them a nominal 100 ps, which keeps them timed and repaired for hold
without taking time from the functional paths. In shift every port of both
blocks gets 40% of the 10 ns period on each side, 4.0 ns, which is the
tester's share. Chain 3 of the top holds the ``reg_clk`` flops, and the tester
shifts it on ``reg_clk``, so ``scan_in[3]`` and ``scan_out[3]`` count from
``reg_clk`` in both modes and keep their hold checks. ``scan_en`` reaches the
scan flops and clock gates of both clocks, so it has a delay on each.

Slice budgets
~~~~~~~~~~~~~

The slice has only ``core_clk``. Every slice port is registered inside the
slice next to its pin, and the top registers its own end of each channel at
the spine, next to that slice's pins. We give every slice input and output
0.35 ns of outside delay, about 40% of the period. The figure comes from the
top floorplan.

The top's side of a slice path is its end register's clock-to-output and the
wire to the slice pin. The end registers sit at most 20 um across the spine
from the slice's edge, and the pins spread 109 um along it, so a wire runs at
most about 55 + 20 = 75 um. We allow 100 um for detours.

======================================  ===========
item                                    at SS
======================================  ===========
clock-to-output of the end register     50 to 70 ps
buffered wire, 100 um at 40 to 60 ps    40 to 60 ps
uncertainty                             27 ps
sum                                     117 to 157 ps
======================================  ===========

The 0.35 ns budget is more than twice this sum. The rest covers the skew
between the top's clock tree and the slice's insertion delay, the 5% derates,
and end registers that the top's placement puts farther away. The slice keeps
``889 - 350 - 27 = 512`` ps from a pin to its pin register, which needs only a
few um of wire and a setup time. The same 0.35 ns applies to the slice's test
ports. The top sees the slice through its timing views, so a slice path that
breaks its budget shows at the top as a path into or out of the block.

Exceptions
----------

There is no multicycle path, and the only false path inside one clock is
the slice flow's setup exception on ``scan_en``. Every exception is one of the
kinds below, and each has its reason in a comment right above it.

.. list-table::
   :header-rows: 1

   * - exception
     - functional
     - shift
     - reason
   * - ``set_max_delay -ignore_clock_latency`` from ``reg_clk`` to ``core_clk``
     - 889 ps
     - 10 ns
     - held words and request level, bounded below the synchronizer's latency
   * - ``set_max_delay -ignore_clock_latency`` from ``core_clk`` to ``reg_clk``
     - 5.0 ns
     - 10 ns
     - acknowledge level and read data, bounded the same way
   * - ``set_false_path -hold`` between the two clocks
     - both ways
     - both ways
     - hold has no meaning between unrelated clocks
   * - ``set_max_delay -ignore_clock_latency`` from ``core_rst_n``
     - 889 ps
     - 10 ns
     - asynchronous reset, bounded by one period of its own clock
   * - ``set_max_delay -ignore_clock_latency`` from ``reg_rst_n``
     - 5.0 ns
     - 10 ns
     - the same for the register port's reset
   * - ``set_false_path -hold`` from each reset
     - yes
     - yes
     - removal is left to the reset synchronizer
   * - ``set_case_analysis`` on ``test_mode``
     - 0, in the flow and in sign-off
     - 1
     - its paths through the port masks never run in functional use
   * - ``set_case_analysis`` on ``scan_en``
     - 0, sign-off only
     - no
     - the flow leaves it free to time and repair its paths at the core
       period, and shift times it into the capture edge
   * - ``set_false_path -setup`` from ``scan_en``
     - slice flow only
     - no
     - shift times the setup of ``scan_en`` at the tester's period, and at
       the core period the clock gates' test enables are clocked ahead of the
       mean arrival that its budget counts from

Register port crossings
~~~~~~~~~~~~~~~~~~~~~~~

The register port crosses as a four-phase level handshake. The register side
raises its request level and, at the same edge, loads the held words (write,
address and write data). The core side passes the level through a two-flop
synchronizer, and only then reads the held words. The acknowledge level and
the core's read data come back the same way. The core's reset state crosses to
the register side as a third level, through its own two-flop synchronizer, so
that ``reg_ack`` stays low while the core is in reset.

Take a held word and the request level launched together at time 0. The first
synchronizer flop captures the level at the first receiving edge after it
arrives, at time ``t1 > 0``. The second flop presents it after ``t1 + T``,
where ``T`` is the receiving clock's period, and the logic that it enables
captures the held word at ``t1 + 2T`` at the earliest. A held word therefore
has more than two receiving periods to settle. We bound every crossing path at
one receiving period, which leaves a full period for the synchronizer's own
wires and for clock edges that fall just after the launch.

==============================  ==================  ===================
direction                       earliest use        bound
==============================  ==================  ===================
``reg_clk`` to ``core_clk``     over 2 x 889 ps     889 ps
``core_clk`` to ``reg_clk``     over 2 x 5.0 ns     5.0 ns
either, in shift                over 2 x 10 ns      10 ns
==============================  ==================  ===================

The bounds ignore clock latency, because the two trees are unrelated, and
replace the hold checks, which compare edges of unrelated clocks. Both bounds
are written between clocks rather than between named registers, so they also
cover the test ports' paths into the register clock's flops. None of them
removes a path from timing, and sign-off lists each crossing with its scheme
(synchronizer for the three levels, qualified for the held words).

Resets
~~~~~~

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and are released
through a synchronizer in their own domain. They have no input delay. Each is
bounded at one period of its own clock, from the port to the synchronizer's
clear pins and to the slices' reset pins. The synchronizer takes care of
release, so hold and removal are not checked.

The synchronizer's output also masks every port's ready and valid as soon as
the reset asserts. The timer does not follow a flop's clear arc by default, so
that masking path is not timed from the reset port. It runs over the same
wires as the release of the mask, which is an ordinary clocked path from the
synchronizer to the ports, timed against the port budgets. The assertion
differs only by the difference between the flop's clear-to-output and
clock-to-output delays.

In shift ``test_mode`` holds the synchronized resets released, so the raw
resets reach only the synchronizers' own flops. Their bound is one shift
period.

Test ports
~~~~~~~~~~

Sign-off holds ``scan_en`` and ``test_mode`` at 0 in the functional mode.
Shift holds ``test_mode`` at 1 and leaves ``scan_en`` free, so its tree to
every scan flop and clock gate is timed against the capture edge at the
tester's period, for setup and hold. The functional constraints hold
``test_mode`` at 0 in the flow as well, and leave only ``scan_en`` free there,
so its paths are timed at the core period (setup at the top only) and get
their hold repair with the rest. ``scan_en`` then drives every scan flop and
clock gate at the core period, which is what gives it its buffer tree.

Views of the slice
------------------

The slice's timing views for the top are written from the functional
constraints with ``omit_input_drivers`` set, so that the driver on the clock
port is not counted into every arc of the view. The rest of the constraints
stay as they are.
