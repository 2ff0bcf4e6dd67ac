Power recovery toward release 1.1
=================================

Release 1.0 (commit 4a7254b) spends 44.4 mW in the engine's standard cells
at full load and 5.13 mW idle. These runs find where that power goes and
take back what the breakdown shows to be clock power spent on registers
that hold their value. Every figure is sign-off's instance power at TT, on
the final netlist with extracted parasitics and the bench's activity
(``power/instances.tsv`` of a run with ``--only power``), grouped by
``flow/lib/power_breakdown.py``: flip-flops by register group with the share
of cycles in which their clock pin toggles, clock buffers by the number of
gates above them, clock gates, hold buffers (by the register group or pin at
the end of their chain with ``--hold``), the remaining logic and leakage.
Macros are left out. The slice is counted with the activity of
``u_slice0``.

Where the power went in release 1.0
-----------------------------------

The release's design was rebuilt from commit a507fed on this machine
(``make gds views top-gds``, then ``make signoff-frozen``, which gave SIGNOFF
PASS for the slice with 29 checks and the top with 31, at the recorded
figures) and its idle runs from ``checks/rbe_slice_idle.toml`` and
``checks/rbe_top_idle.toml``.

.. list-table:: Standard-cell power of release 1.0, mW
   :header-rows: 1

   * - group
     - slice, full load
     - slice, idle
     - top, full load
     - top, idle
   * - flip-flops
     - 3.406
     - 0.034
     - 5.166
     - 2.299
   * - clock buffers above every gate (trunk)
     - 0.051 (8)
     - 0.051
     - 1.029 (97)
     - 1.029
   * - clock buffers below one gate
     - 1.751 (160)
     - 0.001
     - 0.859 (230)
     - 0.083
   * - clock buffers below two gates
     - 0.049 (29)
     - 0.000
     - 0.013 (68)
     - 0.000
   * - clock gates
     - 0.484 (263)
     - 0.003
     - 1.113 (395)
     - 0.538
   * - hold buffers
     - 0.496 (3,450)
     - 0.012
     - 0.663 (3,662)
     - 0.184
   * - other logic
     - 1.680
     - 0.025
     - 3.883
     - 0.488
   * - total (leakage in it)
     - 7.916 (0.053)
     - 0.126 (0.061)
     - 12.725 (0.063)
     - 4.622 (0.072)

The engine is 12.725 + 4 x 7.916 = 44.39 mW at full load and 4.622 + 4 x
0.126 = 5.13 mW idle. Leakage is under 1.5% of every figure, so idle power is
clock power, not leakage as the specification said.

In the slice the gate was open in 65% of the workload's cycles, while a
slice takes a beat in 25% of them. The enable kept it open while any slot
was busy, even with nothing to clock. Behind it, the 160 buffers below the
slice gate (1.75 mW), the row-valid bits (512 flip-flops, 0.43 mW, each with
a hold multiplexer) and the pin registers (276, 0.30 mW, loaded in every
open cycle) were clocked in all of those cycles::

    g_bank[*].u_bank.read_data      1024    0.509  0.135
    u_row_valid.row_valid            512    0.432  0.649
    g_bank[*].u_bank.last_data      1024    0.367  0.126
    u_input.entry_data              2048    0.325  0.032
    u_input.pin_data                 256    0.297  0.649

At the top, idle, the read-data skid buffers (1,084 flip-flops on the free
clock, loaded in every cycle in which they are empty) took 1.62 mW, the trunk
1.03 mW and the 57 gates on it 0.54 mW. The tracker's and mapper's groups
were closed, so the 338 gates below them did not toggle.

Trial 1: gates opened by the work itself
----------------------------------------

The RTL changed in four places (design review DR25 to DR32):

* the slice gate no longer stays open for a busy slot that waits for its
  next beat, and ``slot_busy``, which fed only that term, is gone;
* the row-valid bits are 16 words of 32, each loaded only when a fold sets
  or the drain clears one of its bits, so each word has a gate;
* the pin registers' fields load only on the edge after ``wake``;
* each read-data stream's data registers sit behind a gate of their own,
  open while the stream's ready is high or it holds a beat; ready now falls
  while no slot is busy and no beat was offered in the cycle before, and
  the crossbar's copy of the slot-busy bits loads only while a ready is high.

The bench gave the same 1.757 beats per cycle and 31,808 cycles. A first
version put the streams to sleep after 15 or 63 cycles without a beat, which
cost 2 cycles at each wake and dropped the throughput to 1.701; waking on a
busy slot instead left it at 1.757.

.. list-table:: Trial 1 against release 1.0, standard cells, mW
   :header-rows: 1

   * - figure
     - release 1.0
     - trial 1
     - target of release 1.1
   * - slice, full load
     - 7.916
     - 6.800
     -
   * - top, full load
     - 12.725
     - 11.979
     -
   * - engine, full load
     - 44.39
     - 39.18
     - 40.0
   * - slice, idle
     - 0.126
     - 0.125
     -
   * - top, idle
     - 4.622
     - 1.924
     -
   * - engine, idle
     - 5.13
     - 2.42
     - 2.5

The slice gate is now open in 37% of the cycles (``u_ctrl.staged_word``, on
the slice clock, reads 0.371), the buffers below it take 0.82 mW and the pin
registers are clocked in 29% of the cycles. At the top, idle, the skid
registers take 0.02 mW, and what remains is the trunk (92 buffers, 0.84 mW),
about 300 free-running control and status flip-flops (0.58 mW) and logic.
Both targets are met, with 0.8 mW and 0.08 mW to spare, on layouts that are
not yet signed off as a whole.

Hold buffers
------------

The slice's hold buffers rose from 3,450 to 4,632 in trial 1, at two ends::

    endpoint                   release 1.0   trial 1   SRAMs 15 ps early
    u_input.pin_data.D               1,211     1,578       1,520
    fakeram_256x128.wd_in              919     1,471         918

The SRAMs' data pins ask for about 50 ps of hold, and the write data comes
from registers near the mean arrival. In release 1.0 the SRAMs' clocks had
come out 10 to 13 ps ahead of the registers' mean by chance, and in trial 1
up to 6 ps after it. The tree step now aims each SRAM's clock 15 ps ahead of
the mean (``macro_clock_early``), which brought the write-data buffers back
to 918 and the slice to 4,094. Setup stayed at +238 ps on global routes.

The pin registers' buffers come from the port budget, whose minimum input
delay of 0 counts from the registers' mean arrival, against hold time, the
hold margin and the clock uncertainty at FF: about five buffers a bit. Their
gate puts them a few ps after the mean. A gate of their own at the clock pin,
beside the slice gate, made it worse (1,635), because the builder balanced
that branch to the mean as well, and was dropped. Clocking them early would
move the same hold onto the FIFO's 2,048 entry registers, which they feed.
This group stays open.

That trial also met a placement of the arbiters' rooms in which two rooms
overlapped by one row with no tap between them, and their union covered a
tap. The placement stage stopped there. It now moves the second room off the
first room's rows instead.

What was not run
----------------

The layouts of trial 1 were judged by their stage reports and sign-off's
power check alone. The whole sign-off of the changed design, the ECO stage
on the new routed slice, the project's own power check with the new targets
and the netlist simulations have not been run on it yet. The figures of the
slice after the SRAM change are from the routed stage only; its power was
not taken again.
