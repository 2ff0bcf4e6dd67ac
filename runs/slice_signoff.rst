Whole sign-off run of the slice
===============================

The first whole ``signoff run signoff/rbe_slice.toml`` on the routed slice
(137.43 x 233.55 um, 5:3) failed electrical on slew and port buffers and
gatesim on an assertion of the tracker that fired before reset, and failed
every other check only because its row in signoff/pending no longer had
anything to hold. After the routing stage gained port buffers and slew repair
and the bench held the design's assertions off until reset, the second whole
run, with ``--record`` and no pending row for the slice, gave SIGNOFF PASS.
It ran on the flow of commit 20e863a with the pending list of the commit that
adds this record, in 25 minutes with ``-j 4``.

The SRAM timing views are typical only, so every timing figure rests on an
estimate for the paths that touch them. The kit has no antenna rules and no
LVS deck; the LVS check traced the GDS's metal to the cells' pins.

Excerpt of the report::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
  PASS  rtl          6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
          note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       7 of 7 items passed
  PASS  bench        14 of 14 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 68 of the die's 336 windows; --seed draws others
          note: 25999 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rbe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Main figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, worst over both modes
     - +261.7 ps
   * - hold slack at FF
     - +10.0 ps
   * - cells after synthesis
     - 27,197
   * - standard-cell area (routed)
     - 6,003 um2
   * - power on the workload run (TT)
     - 41.2 mW, macros included
   * - wire length
     - 447,760 um

The DRC deck ran on 68 of the die's 336 windows, as the command draws them;
the other windows were not checked in this run.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_RECORD=--record`` rebuilt the slice from a fresh clone
of commit a6c8c1b, at the layout's fixed eight threads, and its whole run gave
SIGNOFF PASS again in 25 minutes, with every figure of runs/signoff.csv
unchanged: setup +261.7 ps, hold +10.0 ps, drop 0.40%, port skew 16.1 ps,
clock skew 40.2 ps. The clone has no locked limits beside it, so its lock
check had nothing to compare (26 checks passed, lock not applicable).

The 3:2 slice from a clean checkout
-----------------------------------

``make signoff SIGNOFF_RECORD=--record`` then ran on a fresh clone of commit
8a9d34b: the slice at 3:2 with the P banks west and the Q banks east, and the
shorter clock tree (runs records "Clock tree and routing of the slice" and
"Clock across the levels"). Its whole run gave SIGNOFF PASS, 27 checks, in 31
minutes. The DRC deck ran on 66 of the die's 330 windows. The clone has no
locked limits beside it, so its lock check had nothing to compare::

  PASS  lvs          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS rbe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures, 5:3 (a6c8c1b) and 3:2 (8a9d34b)
   :header-rows: 1

   * - figure
     - 5:3
     - 3:2
   * - outline
     - 137.43 x 233.55 um, 32,097 um2
     - 146.286 x 219.240 um, 32,072 um2
   * - setup slack at SS, worst over both modes
     - +261.7 ps
     - +237.4 ps
   * - hold slack at FF
     - +10.0 ps
     - +9.4 ps
   * - clock skew, port skew
     - 40.2 ps, 16.1 ps
     - 32.1 ps, 16.0 ps
   * - clock slew at TT
     - 32.1 ps
     - 46.2 ps
   * - static drop at TT
     - 0.40%
     - 0.69% (4.8 mV)
   * - power on the workload run
     - 41.2 mW
     - 40.8 mW
   * - wire length
     - 447,760 um
     - 379,478 um

The drop rose from 0.40% to 0.69%, still under the slice's share of 1.0%.
Its cause was not traced in this run.
