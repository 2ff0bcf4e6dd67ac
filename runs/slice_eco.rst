ECO of the drain age rule on the routed slice
=============================================

These runs bring the age rule (specification, Drain age rule (late change))
into the routed slice of the clean run of commit fbb4eb4 with the ECO stage
(``make eco``, ``flow/rbe_slice/eco.tcl`` and ``flow/lib/eco.tcl``). Each
starts from the same routed database and a patched synthesis with 8,888
flip-flops, 16 of them new (``loss_flag`` and ``loss_count`` of each bank's
arbiter): 26,958 cells for the earlier trials, and 26,785 for the exact
search, whose synthesis keeps the named nets. With the rule, 710 of the 10,802
endpoints compute something new, because the grants feed the fold and drain
pipelines, the row-valid bits and the input FIFO's pop.

The runs below the first table used a random-pattern search that never
converged; they are kept as they were recorded. The exact search that
replaced it (``flow/lib/eco_patch.py``, from commit 5ad9abd) gave the first
ECO layout.

Exact patch search and the ECO layouts
--------------------------------------

The search runs outside the layout tool on the routed slice's own netlist
and the patched synthesis, which keeps ``fold_go``, ``drain_go``,
``head_pop`` and the grants under their names. A SAT solver decides which
endpoints change; simulation chooses moves of old nets' loads onto new nets
(an old net that computes what a new net computes with the new registers at
reset); a copied gate reuses an old net only where the solver proves the two
equal; and the edited netlist is then proved equal to the patched one at
every endpoint, counterexamples restarting the search. The layout tool
applies the plan and proves the edited database again with the same solver.

Figures of the run that the ECO sign-off reads (``make eco`` at commit
a839b1c, on the routed slice of the clean run of fbb4eb4):

- 710 of the 10,802 endpoints change (the solver; 694 counterexamples join
  4,096 random patterns). 1,288 candidate moves, 37 kept, 40 loads moved.
- One round: 246 cells in the plan (16 registers, 230 gates), 30 old gates
  swept, and all 10,802 endpoints of the edited database proved equal to the
  patched netlist. The same proof run on the slice without the change fails
  (694 endpoints differ and 16 are missing), as it must
  (``make eco-patch-check-fails``).
- Repair on placement: 24 buffers and 71 cells resized, all new; the routed
  repair added one more. 271 cells added, 30 removed, none moved or resized
  among the routed slice's own; 364 nets routed again, no router violation
  and no antenna violation.
- The new registers joined existing leaves of the tree and the chains, which
  now hold 2,225, 2,222, 2,220 and 2,217 flops.
- Timing at the end of the stage (extracted): setup +51.1 ps at the slow
  corner, hold +10.2 ps at the fast corner.
- The project's frozen-layout check: 271 added or moved (limit 300), clock
  tree (460 cells), macros (8) and grid (63,400 shapes) unchanged.

.. list-table:: ECO layouts, slice of fbb4eb4, each after the patch above
   :header-rows: 1
   :widths: 40 20 40

   * - placement and repair of the new cells
     - cells added
     - timing at the end of the stage
   * - gates in the rooms beside the arbiters, repair on extracted wires
       only
     - 253
     - setup -434.6 ps. The routed repair's rounds were undone: the band is
       crowded and most changed cells did not route (RCX-0953)
   * - as above, with a repair on placement of every kind, hold too
     - 545
     - setup +25.6 ps, but over the budget of 300, and the repair's own
       legalization moved 6,005 cells of the routed slice
   * - routed slice's cells locked; repair on placement by sizes and pin
       swaps only
     - 267
     - setup -194.1 ps
   * - as above, gates at the mean place of their nets (registers in the
       rooms), inverter pairs of the plan cancelled
     - 247
     - setup -153.4 ps, TNS -23.8 ns
   * - as above, the repair may also buffer (the stage as committed)
     - 271
     - setup +51.1 ps, hold +10.2 ps

The rooms kept beside the arbiters hold the 16 new registers only: most of
the changed logic feeds the input FIFO's pop and the banks' row registers,
up to 37 um from the rooms, and kept in the rooms it missed setup by 434.6
ps. This departs from the ECO plan's rooms for the gates, on that evidence.

Recorded sign-off of the ECO revision at both levels
----------------------------------------------------

``make signoff-eco SIGNOFF_RECORD=--record`` at commit bae4c4d, on the ECO
layout above (the build of commit a839b1c's stage, unchanged since), ran the
slice's sign-off and then the top's, which reads the slice's run, and wrote
both revisions' rows into runs/signoff.csv. The slice took 29 minutes and
the top 69, at ``-j 4``. Excerpt::

    SIGNOFF PASS rbe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rbe_top_eco: 30 passed; not applicable: frozen, antenna, faults, record
    slice: setup +66.95 ps (func, SS), hold +9.47 ps (func, FF), 41.72 mW, drop 0.70% (VSS)
    top:   setup +60.86 ps (func, SS), hold +12.94 ps, 194.63 mW, drop VDD 1.127% and VSS 1.425%,
           port skew 24.3 ps (core_clk, SS)

The top's own netlist and layout are the frozen top's; its timing on the ECO
slices' views met without a change there. Its VSS drop rose from 1.403% to
1.425% with the ECO slices' power, which leaves 0.075 points against the
top's bar of 1.5%.

The mutant runs passed at both levels (slice: 90.0% of all and 65.0% of the
control mutants by the design's own bench). At the top two of the
survivors lie in the age rule: ``loss_count == 3'd7`` inverted in slice 1's
bank 1 arbiter, and ``loss_flag`` stuck at 1 in slice 3's bank 3 arbiter.
The top's bench has no run in which folds hold a drain off long enough for
the rule to act, so it cannot see either. The slice's mutant run lists no
survivor in the arbiter; whether its sample held these two mutants was not
read. The top's bench cannot see them (review table, "Mutants that the
bench cannot see"); each confined to its one bank by a fault patch, both make
the slice's directed runs fail (``make eco-fault``, three runs failing at
``beat_credit`` for each).

Release run 1 and the workload's regression limit
-------------------------------------------------

``make signoff SIGNOFF_RELEASE=--release`` on a fresh clone of commit 4e01e70
with an empty build folder gave SIGNOFF PASS for the frozen slice (28 checks)
and the frozen top (30 checks), with ``record`` passing against the committed
figures, and SIGNOFF FAIL for the ECO slice on ``mutants`` alone::

    FAIL  mutants      1 of 2 items passed, 1711 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    SIGNOFF FAIL rbe_slice_eco (not signed off): 28 passed; failed: mutants
    FAIL  levels       0 of 1 items passed, 0 s
            fail rbe_slice: build/signoff/rbe_slice_eco/report.json says FAIL
    SIGNOFF FAIL rbe_top_eco (not signed off): 29 passed; failed: levels

The ECO top failed ``levels`` alone, because it reads the ECO slice's verdict;
its own mutant check passed at the release bars. The frozen revision's
netlist simulations and own checks then passed with the closure run's
figures (idle power 11.55%, summed drop 2.090%, flat setup +57.9 ps, clock
insertion 428.8 ps), so the clean rebuild repeated that run's layout.

At a release only the design's own bench counts, and the slice's directed
runs of the age rule are an extra bench. Four survivors lay in the age rule of
slice 0 (the design's bench is the top's bench around ``u_slice0``): bank 1's
``loss_flag`` stuck at 1 (draws 13 and 101), bank 1's ``loss_count[2]`` stuck
at 0 (100) and bank 3's ``drain_grant`` stuck at 1 in ``drain_lost`` (97). The
mutated simulator of that run, started by hand with ``+signoff_mutant=N``,
printed for the workload run a longest spare-write interval of 192 cycles
for 97 and 100 (the bank never ages) and 20 for 13 and 101 (it ages a loss
early), against 13 without a mutant. In ``stream_drain`` the ready gaps rose
from 70 to 84 and 86, inside that run's allowance.

The bench's workload run now fails, with seed 1 and 128 stripes, when the
interval exceeds the specification's figure for the revision (13 with the
rule, 255 without). ``signoff run signoff/rbe_slice_eco.toml --only
bench,mutants`` with that bench: all 93.3% and control 80.0% by the design's
own bench alone, all four survivors above caught, the bench figures
unchanged.

Release 1.0
-----------

``make signoff SIGNOFF_RELEASE=--release`` on a fresh clone of commit 4a7254b
with an empty build folder rebuilt both revisions at both levels to GDS, the
ECO included, and exited 0 after 173 minutes (21:58 to 00:51 on this
machine, beside release run 1's last hour). Verdicts::

    SIGNOFF PASS rbe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbe_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rbe_top: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS rbe_top_eco: 30 passed; not applicable: lock, frozen, antenna, faults

``record`` passed at every level against runs/signoff.csv. ``lock`` is not
applicable in a clone outside the project's own folder, which has no locked
limits beside it. The ECO revision's netlist simulations passed (scan shift:
4 chains in 4,514 shift cycles at the slice, 20 chains in 7,902 at the top;
four-state), and its own checks gave idle power 10.96%, summed drop 2.125%,
flat setup +60.8 ps, hold +9.5 ps, clock skew 51.9 ps and insertion 430.8 ps
at SS; the frozen revision's repeated the closure run's figures. Both
hand-off folders were written.

ECO on the release 1.1 slice
----------------------------

The first ``make signoff`` of release 1.1 (clone of commit 367a95d) ran the
ECO stage on the new routed slice: 240 cells added, none moved, setup +81.4
ps on extracted wires, the edited slice proved equal to the patched netlist
and the frozen layout check passed. Sign-off of the ECO slice then failed
equivalence and the netlist runs::

  FAIL  equiv        4 of 6 items passed
        fail registers: 1 of 8873 registers' next states differ from the synthesised netlist: g_bank[3].u_bank.read_pending
        fail macros: 2 of 1112 macro inputs differ from the synthesised netlist: g_bank[3].u_bank.g_macro[1].u_sram.u_macro/ce_in, ...
  FAIL  gatesim      12 of 22 items passed
        fail final/test=workload,seed=1: ... spare data of stripe 30778c76 position 15 beat 2: ...

The stage's proof ran on the netlist as edited, before the new flops were
stitched into the scan chains. Each new flop goes into a chain behind a
flop on the nearest leaf of its clock, and the stitch took the next flop's
scan path off the previous flop's output net. On this slice that path ran
through ``load_slew1998``, a buffer that repair had put on the output of
``g_bank[3].u_bank.macro_enable`` and that also drives the bank's read
logic. The stitch moved the buffer's input to the new flop
``g_bank[3].u_arbiter.loss_flag``, so the read logic followed the new flop.
In release 1.0's slice every link was a plain scan input, so the fault did
not show.

The stitch now moves a buffer only where it serves the scan path alone, and
otherwise moves the next flop's scan input by itself (the log names each
case). The stage also proves the routed slice, after stitching and repair,
equal to the patched netlist. That proof fails on the routed slice of the
failed run (3 of 10,836 endpoints differ: bank 3's two macro enables and
``read_pending``) and passes on the new one (0 differ). The new ECO layout
has 241 cells added, none moved, setup +79.0 ps and hold +12.2 ps in the
flow.

Random-pattern search, earlier trials
-------------------------------------

No run of the random-pattern search reached an edited slice that equals the
patched netlist on three pattern sets in a row. All runs stopped inside the
stage, before placement and routing of the new cells.

.. list-table:: Trials of the patch search, slice of fbb4eb4
   :header-rows: 1
   :widths: 30 30 40

   * - trial
     - first pass
     - check on later pattern sets
   * - 8,192 patterns; endpoints that differ later get their cones copied
     - 82 moves, 32 cones copied, 16 registers and 217 gates
     - 21, 5, 21, 7, 4 and 6 endpoints differ on sets 1 to 6; stopped at the
       limit of six sets
   * - 32,768 patterns, the same search
     - stopped after 50 minutes in the move search, unfinished
     -
   * - 8,192 patterns; the old nets behind the endpoints that differ are left
       out of a new attempt
     - attempt 2: 22 moves, 144 gates
     - 0, 0, 4, 5 endpoints on sets 1 to 4. Leaving out the nets behind the
       drain's registers (the drain's go signal) gave 208 to 265 moves and 522
       to 663 gates, over the 300-cell budget
   * - 8,192 patterns; where endpoints differ, the search runs again on the
       edited slice
     - 82 moves, 217 gates
     - 21, 3, 7, 2, 9, 0, 3, 9, 6 endpoints on sets 1 to 9, each set mended by
       2 to 9 more moves; stopped
   * - as above, with the new registers leaning to 1. The stage as
       committed differs only in trying each move first on 2,048 of the
       patterns, which drops only moves that the full check drops; it was
       not run itself
     - 39 moves, 23 cones, 141 gates
     - 9, 14, 7 endpoints on sets 1 to 3; stopped. The edited slice equals
       the patched netlist on the set that chose the moves (set 0), and each
       endpoint that differs on set 1 does so on 1 or 2 of its 8,192
       patterns
   * - as above with 32,768 patterns, a move tried first on 2,048 of them
     - 84 moves, 32 cones, 218 gates; the move search took 53 minutes
     - 21 and 20 endpoints on sets 1 and 2; stopped
   * - 8,192 patterns, the new registers held at 0 in a quarter of them, and
       only old nets equal to the new one there tried (not kept)
     - 7 moves, 200 cones, 514 gates, over the 300-cell budget
     - 6, 3, 3, 5, 6, 6 endpoints on sets 1 to 6; stopped

The endpoints that keep differing lie behind the fold's and the drain's go
signals and the read-row selects: the row-valid bits, the drain's beat and
spacing registers, the banks' macro rows and the input FIFO's order entries.
By the RTL, a move there is decided only on the patterns in which both banks
of a pair are aged, both are free of a write-back, and a fold and a drain
both ask. Random values of independent registers reach that only a few times
in 8,192 patterns (an estimate from the RTL, not counted in a run). A move
that fits those few can still be wrong, and the next pattern set shows it at
a few other endpoints, so each round mends some and the next finds others.

The cut tried once: in the RTL the grants reach nothing but the fold's and
the drain's go signals, and the new select nothing but each bank's read row,
so the logic below ``fold_go`` and ``drain_go`` is the same in both revisions.
Synthesis keeps nets that a constraint names under their names, so each
revision was synthesized by hand with those two nets kept, and the routed
slice's nets that carry the frozen revision's ones were looked up by their
values (a variant of the stage, not kept). The routed slice has a net equal
to ``drain_go`` (``_12581_``), but none equal to ``fold_go``: its synthesis
merged it into the gates that read it, and the nearest net (``_12305_``)
differs on 165 of 8,192 patterns. With ``drain_go`` alone cut, 133 endpoints
still differed on the first set and had their cones copied, and 26, 9 and 3
endpoints differed on the next three sets. A cut on the fold's side has to
lie at the gates that read the frozen ``fold_go`` merged with other signals,
which is where the search stands now.

Sign-off of the ECO'd slice
---------------------------

``signoff run signoff/rbe_slice_eco.toml`` on the layout of commit a839b1c,
with the configuration that also carries the frozen slice's modes, crossings
and port budgets (an earlier run without them failed ``crossings`` on the
reset synchronizer and was stopped). Excerpt::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rbe_slice_eco: run once with --record, and commit it
    figures: ... setup_slack_ns=0.066951 hold_slack_ns=0.009469 power_mw=41.715 eco_cells_added_or_moved=271
    SIGNOFF FAIL rbe_slice_eco (not signed off): 29 passed; failed: record

29 checks passed and only ``record`` failed, since the ECO revision had no
row yet in runs/signoff.csv. Sign-off's setup slack (+67.0 ps) differs from
the stage's own report (+51.1 ps). The first sign-off of the ECO'd slice,
with ``--only frozen``, had failed ``clock_tree`` on the 16 new flops, which
the configuration now lists as exceptions.
