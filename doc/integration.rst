Integration notes
=================

The rebuild engine (``rbe_top``) is one hard block of 346.30 x 486.27 um in ASAP7,
with four hardened slices inside it. It talks to the host on its north edge
(descriptors, completions, register port) and to the drive DMA on its south
edge (read requests, read data, spare writes). The ports and registers are
given in the interface specification, and the design behind them in the
specification. These notes list what the surrounding chip must do.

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
dropped descriptors. A ``CTRL`` write that was already in flight across the
reset cannot enable the engine. Beats that still arrive for a slot that is not
busy are dropped and counted in ``DROPPED``.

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
* The reset synchronizers' flops are not on any chain.
* ``test_mode`` and ``scan_en`` must be 0 in functional use.

Power
-----

The block is fed from bumps above it, one rail's bumps on a 50 um grid and
the other rail's half a pitch away in both directions, 63 VDD and 60 VSS
bumps with 16 um pads. Each column of bumps lands on five M9 straps of its
rail, and M9 alternates between VDD and VSS every 25 um.
``signoff/rbe_top.bumps.toml`` gives each pad's footprint as the points at
which sign-off feeds the rails. The LEF's supply pins are only the M8 and M9
strap ends at the die's edge, so the chip's bump map must follow the bump
plan rather than the LEF. The static drop at TT on the workload's power is
within 1.5% at the top and 1.0% in each slice (runs records "Clock tree,
routing and GDS of the top" and "Whole sign-off run of the slice").

Hand-off views
--------------

``make handoff`` builds the views of both levels and puts them in
``build/handoff/rbe_slice`` and ``build/handoff/rbe_top``. The revision
with the drain age rule is not made yet.

=========  =================================================================
view       contents
=========  =================================================================
GDS        the merged layout (the top's holds the slices' layout; the SRAMs
           are empty cells, as the kit ships them)
LEF        the abstract, with pins and obstructions
Liberty    one timing view for each corner (SS, TT, FF), each written in a
           session of its own
netlist    the routed Verilog netlist
SPEF       the extracted parasitics; the kit has one set of extraction
           rules, so one file serves every corner
SDC        the constraints for each mode (``func``, ``shift``) and the
           common file that both source
bumps      the top's bump plan as sign-off's feed points
=========  =================================================================

The SRAM macros have typical Liberty views only, so every timing and power
figure that passes through them is an estimate, and the SS and FF views carry
a 10% derate on the macros.
