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

Sign-off of release 1.1's design
--------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran on a clone of commit 367a95d with
an empty build folder. Three faults stopped it from passing as one run, and
each was mended and its part of the run repeated in the same clone:

* The ECO stage's scan stitch moved a repair buffer that also drives bank 3's
  read logic onto a new flop. Sign-off of the ECO slice failed equivalence
  and the netlist runs, and the stage now proves the routed slice as well
  (runs/slice_eco.rst, "ECO on the release 1.1 slice"). The ECO revision was
  then laid out and signed off again at commit 595965f.
* The slice is sized from its synthesis, so the fewer cells of the gated RTL
  gave it an outline of 145.854 x 218.700 um and the top a die of 363.150 x
  456.300 um. The committed bump map still held release 1.0's die, and both
  tops failed sign-off's ``rebuilt`` check. The drop check reads its feed
  points from that map, so both tops were signed off again with the new one
  (commit fc54dd8).
* The project's flat timing check read an insertion delay of 454.9 ps
  (frozen) and 456.5 ps (ECO) against the specification's 450 ps, at
  ``u_spare_path.map_write_reg``. The top's register mean had risen from
  385.9 to 421.0 ps at SS in sign-off, with the same depth of tree, because
  the builder had sized inner buffers of the spare path's and read issue's
  branches at BUFx4 and BUFx8 (BUFx12f in release 1.0), which cost 24 ps
  above the spare path's gate and 64 ps in one stage below it. Those
  branches came about 40 ps after the others, and their skid inputs took
  1,169 hold buffers (272 in release 1.0). The tree step now sizes every
  inner buffer of the top's tree to at least BUFx12f. In sign-off of both
  tops laid out again that way the mean fell to 396.7 ps and the hold
  buffers from 3,901 to 2,407, but the larger buffers loaded the trunk above
  them, the slices' clock pins came later, and the latest sink became
  ``u_slice2/u_row_valid.drain_word[29]`` at 456.7 ps (460.5 ps on the ECO
  revision). Idle power rose from 2.32 to 2.42 mW and the top's hold slack
  fell from +11.7 to +6.9 ps, so the change was taken back (commit
  efbb76a). The insertion delay stays open: the slice's own tree has grown
  from 32 to 44 ps of skew with the new gates, and its latest registers are
  within a few ps of the top's.

The slice's run was repeated once with ``--record`` after its record rows
were lost from the clone's working copy; it gave the same figures.

.. list-table:: Sign-off with ``--record``, release 1.1's design
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - power with macros (mW)
     - drop (worst rail)
   * - slice
     - PASS, 28 checks
     - +266.6, +12.1
     - 31.35
     - 0.245%
   * - ECO slice (241 cells added)
     - PASS, 29 checks
     - +96.1, +12.1
     - 32.48
     - 0.261%
   * - top
     - PASS, 30 checks
     - +48.1, +11.7 (port skew 26.9)
     - 152.44
     - 1.401% (VSS)
   * - ECO top
     - PASS, 30 checks
     - +48.1, +11.7
     - 156.81
     - 1.410% (VSS)

Standard-cell power, from ``make check-power`` and ``make eco-own-checks``
(the slice counted with the activity of ``u_slice0``):

.. list-table:: Engine standard-cell power at TT, mW
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target
   * - slice, full load / idle
     - 7.916 / 0.126
     - 6.033 / 0.125
     -
   * - top, full load / idle
     - 12.725 / 4.622
     - 11.821 / 1.825
     -
   * - engine, full load
     - 44.39
     - 35.95
     - 39.95
   * - engine, idle
     - 5.13
     - 2.32
     - 2.5
   * - ECO slice, full load / idle
     - 8.527 / 0.127
     - 6.647 / 0.125
     -
   * - ECO engine, full load
     - 46.82
     - 38.40
     - 42.13
   * - ECO engine, idle
     - 5.13
     - 2.33
     - 2.5

The ECO revision's release 1.0 figures come from its layouts rebuilt from
commit a507fed (271 cells, setup +51.1 ps as recorded), with the top's power
runs reading the slice's power from a run of its power check alone.

In the slice the gate is open in 33.7% of the cycles, the buffers below it
take 0.75 mW, and leakage stays at 0.053 mW. Hold buffers by endpoint::

    endpoint                   release 1.0   release 1.1
    slice u_input.pin_data.D         1,211         1,520
    slice fakeram_256x128.wd_in        919           918
    slice, all                       3,450         4,094
    top u_crossbar.skid.D            1,138         1,005
    top u_crossbar.head.D              511           259
    top u_spare_path.skid.D            272         1,169
    top, all                         3,662         3,901

The crossbar's skid and head registers took fewer buffers behind their new
gates. The pin registers' group stays above release 1.0, for the cause given
under "Hold buffers" above, and the spare path's skid inputs took four times
as many, because that branch of the top's tree came about 40 ps after the
mean (first item above).

Own checks and netlist runs
---------------------------

The figures of the tables above and below are those of the design at commit
fc54dd8, whose layouts are the same as at commit 367a95d and again at
efbb76a. Scan shift passed through every chain (slice 4 chains in 4,490 shift
cycles, ECO slice 4,506, top 20 chains in 7,904) and the four-state runs
passed on both revisions, each after its fault case failed. The own checks,
each first seen to fail on its bad input::

    check                       frozen        ECO
    utilization, slice          54.32%        54.39%      49% to 58%
    utilization, top            35.16%        35.16%      at most 40%
    SLVT share                  0%            0%          at most 35%
    engine power, full load     35.95 mW      38.40 mW    39.95 and 42.13 mW
    engine power, idle          2.32 mW       2.33 mW     2.5 mW
    idle over full load         6.46%         6.05%       15%
    drop, both levels summed    1.647%        1.670%      2.5%
    flat setup, hold            +29.1, +9.1   +30.0, +8.1 ps
    clock skew at SS, FF        74.4, 49.1    75.7, 49.8  100 ps
    insertion delay at SS       454.9 FAIL    456.5 FAIL  450 ps

The insertion delay fails on both revisions, at the top's
``u_spare_path.map_write_reg`` (first list above), and release 1.1 is not
released while it does. Both hand-off folders were written.
