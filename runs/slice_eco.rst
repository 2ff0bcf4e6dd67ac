ECO of the drain age rule on the routed slice
=============================================

These runs bring the age rule (specification, Drain age rule (late change))
into the routed slice of the clean run of commit fbb4eb4 with the ECO stage
(``make eco``, ``flow/rbe_slice/eco.tcl`` and ``flow/lib/eco.tcl``). Each
starts from the same routed database and the same patched synthesis (26,958
cells, 8,888 flip-flops, 16 of them new: ``loss_flag`` and ``loss_count`` of
each bank's arbiter). The stage compares the two netlists on random values of
their registers, ports and macro outputs. With the rule, 710 of the 10,802
endpoints compute something new, because the grants feed the fold and drain
pipelines, the row-valid bits and the input FIFO's pop.

No run so far has reached an edited slice that equals the patched netlist on
three pattern sets in a row, so no ECO database, sign-off or hand-off of the
ECO revision exists yet. All runs stopped inside the stage, before placement
and routing of the new cells.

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
