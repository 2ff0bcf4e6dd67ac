Top repairs and the clock's insertion
=====================================

Four faults of the top's RTL were seen at its ports, one gap in the
constraints left the tester's ``reg_clk`` chain untimed for hold, and the
project's flat timing check failed the specification's insertion delay (454.9
ps against 450 ps on release 1.1's layouts). The repairs change only the top's
RTL, the constraints and both levels' clock tree steps, so both levels and
both revisions were laid out again from the synthesis on and signed off with
``--record``.

RTL repairs
-----------

Each repair has a bench task that fails on the RTL before it and passes after
it. The tasks run inside the bench's existing runs, apart from
``completion_order``, which is a run of its own.

.. list-table:: Bench tasks, before and after the repair
   :header-rows: 1
   :widths: 24 38 38

   * - task (run)
     - before
     - after
   * - finish order of every completion (``completion_order``, and checked
       in every run)
     - completion of stripe 2e85fd0e (slot 0.1, last spare write at cycle
       8935) before stripe 53df923f (slot 2.0, last spare write at cycle
       8828)
     - passes; the longest wait from the last spare write to the
       completion is 1,207 cycles with completions held back and 2,421
       cycles with ``cpl_ready`` high one cycle in 151
   * - ``reset_across_acknowledge`` (``core_reset``), 64 reset timings
     - a WIDTH write acknowledged 40.99 ns after ``core_rst_n`` fell was
       undone by the reset
     - passes; over 8 seeds, undone writes were acknowledged at most 10.76
       ns after the fall, against 10.9 ns from the RTL (two ``reg_clk`` and
       one ``core_clk`` cycle)
   * - ``table_access_across_reg_reset`` (``reg_reset``)
     - register e5a reads cf730f2f, expected a7c0e125 (the cut access's
       word)
     - passes, and a write cut after the core took it up reads back its new
       value
   * - ``table_access_while_disabled`` (``registers``)
     - register access to faf not acknowledged in 400 cycles
     - acknowledged in 6 ``reg_clk`` cycles, and both held descriptors
       complete once the engine is enabled again

The tracker now stamps each slot with a 7-bit batch number in the cycle in
which it finishes, shared by slots that finish together, and a ``none`` or
``error`` completion takes one when the mapper offers it. The release serves
the oldest batch. This took the tracker from 10,398 to 12,729 cells and from
3,980 to 4,514 flip-flops, and the top's own logic to 33,666 cells against
the ceiling of 34,000. A finished stripe's release comes exactly two cycles
after the acceptance of its last spare write, which a probe of the bench saw
in about 1,000 stripes, and the interface gives that figure.

The spare map's path through ``rbe_csr`` has the same repair as the
permutation tables' but no bench task of its own, since the spare path could
not be kept busy from the ports long enough for a map access to outlast a
register port reset. The first table access after a register port reset can
wait for the cut access and then a descriptor, and whether that stays within
the interface's 20 ``reg_clk`` cycles was not measured.

Throughput at WIDTH 4 with two lost strips
------------------------------------------

The specification claimed that a slice drains fast enough at WIDTH 4 with two
lost strips. ``make bench-w4`` runs that workload (480 descriptors with two
lost strips at random positions, 64 stripes in flight, strips returned in
random order 2 to 60 cycles after their requests, every ready high, rate over
the middle 60% of the beats):

.. list-table:: Beats per cycle, against 1.6
   :header-rows: 1

   * - revision
     - seed 1
     - seed 2
     - seed 3
     - cycles per stripe's 64 spare writes
   * - frozen
     - 1.231
     - 1.210
     - 1.231
     - 197.5
   * - ECO
     - 1.353
     - 1.345
     - 1.359
     - 182.9

Folds hold a slice's banks, so its drain gives about 0.34 beats per cycle
there, and the slots fill with stripes that wait for their drain. The figure
is a miss, listed in signoff/pending, and the specification's Throughput
section now gives it. The sign-off bench's workload at WIDTH 16 gives 1.742
beats per cycle in 32,079 cycles (1.757 and 31,808 before the tracker's
change, where seeds 2 to 4 moved by 0.000 to +0.012).

Constraints
-----------

Chain 3 of the top holds the ``reg_clk`` flops, but ``scan_in[3]`` and
``scan_out[3]`` had their delays on ``core_clk``. The paths into and out of
the chain were crossings, whose hold the register port's false paths took
away. Both ports now count from ``reg_clk`` in both modes. Shift mode held
``scan_en`` at 1, so the tree from ``scan_en`` to every scan flop and clock
gate was timed in neither mode. It is free in shift now, with a delay on both
clocks at the top. The crossing entry for the ``reg_clk`` chain's scan output
matched nothing afterwards (sign-off's crossings check failed on it) and was
removed.

The clock's insertion
---------------------

The flat check takes the latest clock pin over both levels. The top's tree is
balanced against the slices' own latency, which their views give, so a late
branch at either level sets the figure. We estimated it on the flow's
extraction of both levels, derates off. On release 1.1's design, laid out
again here, the estimate read 444.0 ps where sign-off's flat check had read
454.9 ps on its layouts.

The slice's latest registers were one branch of the tree. Below
``clkbuf_2_3_0`` (BUFx12f) 2,120 registers came 26 ps after the other three
branches::

    branch under       registers   mean (ps)   latest (ps)
    clkbuf_2_0          2,932       234.6       247.6
    clkbuf_2_1          1,377       235.9       242.7
    clkbuf_2_2          2,430       235.5       243.0
    clkbuf_2_3          2,120       261.6       270.0

That branch's net also fed the buffers of three SRAMs, which the SRAM step had
moved up their chains of feeds to meet their aim ahead of the registers. Each
brought its long wire to the die's edge onto the net (40.9 fF against 10 to
15 fF on its siblings), and the edges below it slowed. At the top the same
thing happened on the mapper's gate, where four tiles' wires gave a slew of
100 ps and left the mapper's registers 30 ps late, and a tracker gate of
ICGx3 that the tree step had moved below its BUFx24 drove eleven buffers with
108 ps edges.

.. list-table:: Trials on the layouts of the release 1.1 RTL (flat estimate, ps)
   :header-rows: 1
   :widths: 40 12 48

   * - change
     - latest sink
     - result
   * - none (release 1.1's layout rebuilt here)
     - 444.0
     - slice registers under ``clkbuf_2_3`` latest
   * - double width and spacing on the nets from the port to the slices
     - 445.5
     - the slices' pins came no earlier (170 to 176 ps); taken back
   * - sizing up the highest buffer of each late branch, before the SRAMs
     - no gain
     - global routes did not show the branch late before the SRAMs joined
   * - the same after the SRAMs joined
     - worse
     - the branch's mean rose to 268 ps; the wire, not the driver, was slow
   * - each SRAM buffer beside its feeding net's driver
     - 428.0
     - slice latest 247 ps, but the SRAMs' clock slew rose to 117 to 230 ps
       at FF and the slice took 6,057 hold buffers (4,094 before)
   * - a tap buffer beside the feeding net's driver, the SRAM's buffer at its
       pin
     - 445.3
     - slice latest 250 ps, SRAM clock slew 16 to 18 ps, 4,367 hold buffers;
       the top's mapper then came last
   * - the same at the top, small gates left above their buffer, the top's
       SRAMs aimed 15 ps ahead of the mean
     - 433.2
     - the top's latest registers are its tracker's, 16 ps after its mean
   * - all of the above with the repaired RTL
     - 426.3
     - kept

The kept change adds a BUFx16f tap for each SRAM (eight in a slice, six at the
top). On the repaired RTL the top took 2,956 hold buffers against 3,901 on
release 1.1's layout, and the slice 4,367 against 4,094.

Drop at the spine's south end
-----------------------------

The first sign-off of the new layouts passed every check of both slices, but
the drop check failed both tops on VSS::

    FAIL  ir   fail drop/VSS: 1.6189 % (at most 1.5), 11.3 mV at port_buffer11035 (210.033, 4.86)
    FAIL  ir   fail drop/VSS: 1.5909 % (at most 1.5), 11.1 mV at port_buffer11035 (210.033, 4.86)   (ECO)

The worst points lay in the spine's bottom rows, under the VSS columns of M9
at x = 156.6 and 206.6 um. Release 1.1's top read 1.401% there. The repaired
top buffers 540 ports against 382 and holds more cells near its south end.
The drop along x = 205 to 212 um fell from 11.3 mV at the bottom row to 2.3
mV at y = 40 um, where the lowest VSS group of M8 lies. Below it the current
climbed 0.544 um M7 straps (0.401 ohm a square, about 26 ohm each over that
length). One more VSS group of M8, halfway between the core's bottom edge and
the lowest VDD group, takes it onto the M9 straps of the bottom row's pads. A
drop run of the top alone on that layout read VSS 1.31% and VDD 1.41%. The
cells and wires below M8 moved with the new floorplan, and the flow's figures
stayed as they were (setup +64.1 ps, hold +13.1 ps, flat estimate 426.3 ps).

Sign-off
--------

The slices were signed off once, the tops again after the grid change, all
with ``--record`` (runs/signoff.csv), and the project's own checks ran on
those runs.

.. list-table:: Sign-off with ``--record``
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - power with macros (mW)
     - drop (worst rail)
   * - slice
     - PASS, 28 checks
     - +266.3, +8.5
     - 34.31
     - 0.322%
   * - ECO slice (249 cells added)
     - PASS, 29 checks
     - +101.0, +8.5
     - 32.14
     - 0.279%
   * - top
     - PASS, 30 checks
     - +57.8, +11.8 (port skew 34.5)
     - 164.50
     - 1.408% (VDD)
   * - ECO top
     - PASS, 30 checks
     - +57.8, +11.8
     - 155.94
     - 1.389%

.. list-table:: The project's own checks, frozen revision
   :header-rows: 1

   * - check
     - result
     - bound
   * - flat setup and hold, functional
     - +57.6 ps, +8.7 ps
     - 0 ps
   * - clock skew at SS and FF
     - 53.4 ps, 44.3 ps
     - 100 ps
   * - clock insertion at SS
     - 444.8 ps
     - 450 ps
   * - drop, summed over the levels
     - 1.687%
     - 2.5%
   * - utilization, slice and top rows
     - 54.33%, 36.98%
     - 49 to 58%, 40%
   * - SLVT share
     - 0% at both levels
     - 35%
   * - engine standard-cell power at TT, full load and idle
     - 41.72 mW and 2.54 mW (fails)
     - 39.95 mW and 2.5 mW
   * - ECO revision, full load and idle
     - 38.09 mW and 2.54 mW (idle fails)
     - 42.13 mW and 2.5 mW

The flat check's insertion came 18.5 ps above the flow's estimate, so the
bound keeps 5.2 ps. The netlist runs pass on both revisions (scan shift
through every chain, and four-state), and each is seen to fail on its fault
cases.

The power targets of release 1.1 are missed on these layouts::

                         release 1.1 first layout   these layouts
    slice, full / idle        6.033 / 0.125          7.359 / 0.125
    top, full / idle         11.821 / 1.825         12.278 / 2.035
    engine, full / idle       35.95 / 2.32           41.72 / 2.54

Each slice's full-load figure rose by 1.33 mW although its RTL did not
change. Its activity comes from the top bench's workload, whose stripes now
complete in finish order, and its clock tree changed (eight tap buffers, a
tree with 32 ps of skew in place of 44). Which of the two moved the figure was
not measured. On the ECO revision, with the same slice layout below its ECO
and the age rule's workload, a slice takes 6.507 mW at full load, which
points at the workload's activity rather than the tree. The top's idle figure carries the tracker's 534 new flip-flops
and its larger gated groups.
