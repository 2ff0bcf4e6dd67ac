Design review
=============

The rebuild engine's architecture was reviewed before any design work, by
working concrete cases through it against its targets: ordinary operation,
limits, errors and mode changes, and the area, timing and power budgets. Each
finding below has its failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
DR16 to DR20 come from a later reading of the architecture, DR21 from the
top's first whole sign-off run, and DR22 and DR23 from a review of the slice's
rearranged banks (P banks west, Q banks east), given only the requirements and
the changed floorplan. DR24 was found when the late change was written. DR25 to
DR32 come from a review of the clock gating changes toward release 1.1, given
only the requirements and the changed plan. DR33 to DR40 are faults seen at
the ports of ``rbe_top`` and in the flat timing check on release 1.1's
layouts.

Bench runs are named by their ``+test`` argument. The Murphi models are
described in the model checking document, and their results stand in the runs
record "Model checking runs". The cycle-level model's figures stand in the runs
record "Throughput estimate". A status of "passes" means that the named runs
pass on the current RTL in Verilator.
"Not yet" says what would cover the finding and why it has not run.

Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Width 4 with D0 and D1 lost. The P strip's beat 0 finds the row-valid
       bit clear, writes the P row and sets the bit. The Q strip's beat 0 then
       reads the previous stripe's Q row, so D0 is off by ``b * X``.
     - serious
     - Every fold reads and writes both rows of its pair, with a zero term for
       the row it does not fold, and one bit covers the pair.
     - ``losses`` (P or Q strip first, row pairs in ascending and
       descending order, slots reused after earlier stripes), ``random``, the
       pipeline model (seeded fault 3)
     - passes
   * - DR2
     - Stream 0 sends a beat for slice 0 and stream 1 one for slice 1, then
       each stream's next beat is for the other's slice. A lock held to the end
       of a strip makes each wait for the other for ever.
     - serious
     - A stream keeps a slice only while its next beat is for that slice.
     - ``crossing`` (strips crossing between slices 0 and 1 on both streams,
       and a slot's last beat held behind the other stream's hold), the slot
       model (seeded fault 1)
     - passes
   * - DR3
     - Slot 3 streams in order while slot 7 drains position 0. In a cycle with
       no F1 read on banks 0 and 2 the drain reads them while slot 3's beat 0
       writes them.
     - serious
     - A drain reads only when neither of its banks has an F1 read or an F3
       write.
     - ``stream_drain`` (drains while the same slice streams, with and without
       gaps), the slice's assertions that a drain read meets no fold read or
       write-back (in every run), the pipeline model (seeded fault 2)
     - passes
   * - DR4
     - With toggle signalling, after an odd number of accesses a register port
       reset alone clears one toggle. The core repeats an access nobody issued
       and acknowledges the next one at once with stale data.
     - serious
     - Four-phase level handshake across the crossing, idempotent accesses.
     - ``reg_reset`` (access in flight at ``reg_rst_n``, access right after
       the release), ``core_reset`` (access in flight at the core reset, access
       in the first cycle after it), ``registers`` (a host that holds
       ``reg_req`` after ``reg_ack``, and ``reg_ack`` never rises without a
       request)
     - passes
   * - DR5
     - A core reset with reads outstanding, then slot 0 is admitted again. An
       old beat tagged for slot 0 is folded and counted, so the solve starts
       early and the strip is wrong.
     - serious
     - The engine stays disabled after a core reset until software enables
       it, software first lets old reads finish, and beats for a free slot are
       dropped and counted.
     - ``core_reset`` (old beats returned after the reset, the last one while
       the enable write is in flight with descriptors waiting, then fresh
       stripes checked), the slot model (seeded faults 4 and 5)
     - passes
   * - DR6
     - At power-up slice 2 has no busy slot, its gate stays closed through
       reset and its row-valid bits keep random values. Its first stripe folds
       into the macros' power-up contents.
     - serious
     - Every gate is open while its domain's reset is asserted, and a reset
       lasts at least four cycles.
     - ``make four-state`` (the routed top with its four routed slices,
       from an unknown state, no unknown valid, ready or acknowledge output
       once the resets have acted, a stripe rebuilt exactly); sign-off's
       netlist simulation of every bench run from three random starts and
       from all ones
     - passes (the netlist simulations in both levels' whole runs)
   * - DR7
     - ``spare0_ready`` is low when slice 1 drains its last slot. The beat
       waits in the output register, no slot is busy, the gate closes and the
       one-cycle slot-done report stays high for ever.
     - serious
     - The gate stays open while an output register holds an untaken
       transfer, and slot-done is a valid/ready channel.
     - ``backpressure`` (spare ready held low across a slice's last drain),
       ``crossing`` (three slots of each slice finishing against held spare
       streams)
     - passes
   * - DR8
     - ``core_rst_n`` falls 200 ps after an edge with ``desc_valid`` and
       ``desc_ready`` high. The host counts the descriptor as taken at the next
       edge, and the same edge clears the queue.
     - serious
     - Every core port's ready and valid is ANDed after its register with the
       synchronizer's output that falls with the raw reset.
     - ``core_reset`` (reset asserted 0.4 of a period after an edge with
       ``desc_valid`` and both read-data valids high, and no port active while
       the reset is asserted)
     - passes
   * - DR9
     - Beats pass two registers to a south slice and three to a north one, so
       a credit returns after 5 or 7 cycles. A four-entry FIFO allows 4/5 or
       4/7 of a beat per cycle.
     - serious
     - Credit flow control with an eight-entry FIFO.
     - the cycle-level model ("Throughput estimate", with a four-entry case),
       ``workload`` (1.742 beats per cycle against 1.6)
     - passes
   * - DR10
     - The tracker table, the slice pin registers and the descriptor queue
       stayed ungated, about 21% of all flip-flops, so idle power was 16 to 19%
       of full load against 15%.
     - serious
     - Gates for each group of eight slots and for the descriptor queue, slice
       pin registers behind the slice gate with a wake input a cycle ahead.
     - ``make check-power``: sign-off's power check on the routed netlists
       with the ``idle`` run's activity against the ``workload`` run's
     - passes, 6.08% (2.54 of 41.72 mW) on the layouts with the top's
       repairs; 11.55% in release 1.0, whose read-data skid buffers ran on the
       free clock since DR21
   * - DR11
     - A 140 x 210 um slice at 52% leaves 4,050 um2 beside the macros against
       about 4,500 um2 of cells.
     - minor
     - First outline 146 x 220 um, then set from the first synthesis.
     - the runs record "Clock tree and routing of the slice" (the outline
       set from the first synthesis at 52%, 54% once routed)
     - met; the outline is now 5:3 (137.43 x 233.55 um) for the traffic
       across the band, see the specification
   * - DR12
     - Tracker table 3,700, slice channel ends 2,200, north stage 560 and
       read-data pins 550 give about 7,000 flip-flops at the top against an
       estimate of 4,500.
     - minor
     - Estimate raised to 7,500. The first synthesis gave 11,846, mostly
       two-entry skid buffers at the channel ends, and the planned sizes were
       corrected to the synthesized ones. The spine is sized from them.
     - the runs record "Synthesis"; the specification's size of each unit
       (``make unit-sizes``)
     - run, 11,846 flip-flops, the plan corrected
   * - DR13
     - "Lost eight cycles running, wins the next" needs the states 0 to 8, and
       a 3-bit counter has eight.
     - minor
     - A waiting flag beside the counter, with the encoding in the
       specification.
     - the ECO revision's slice bench (``age_sweep``: seven losses and a
       normal win, and eight losses and a win over a fold, at both bank
       pairs; ``age_heavy``; ``age_reset``), which fails on the rule one
       loss early (``make eco-fault``)
     - passes on the ECO revision's RTL
   * - DR14
     - The locked ceiling of 50,000 cells allows a synthesized slice of twice
       the estimate.
     - minor
     - None. The ceiling guards against synthesis settings alone, and the
       planned 25,000 and 17,000, corrected to 27,200 and 31,050 after the
       first synthesis, are tracked by the project's own count.
     - the runs record "Synthesis" (27,205 cells in the slice at width 16,
       31,001 of the top's own)
     - run, both under the ceiling
   * - DR15
     - At about 1.1 W/mm2 the top reads 0.9% with bumps fed as 16 um pads and
       1.8% with one point each, against its 1.5%.
     - minor
     - Sign-off feeds each rail over its pads' footprint.
     - the ``ir`` check of the top's whole sign-off run
     - passes, 0.97% on VDD and 1.43% on VSS with the pads' footprints fed
       (13.1% when fed at the die's edge)

Later reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR16
     - The slice reports a slot done when its last drain beat leaves the
       slice. If the completion followed that report, software could read a
       spare strip whose last beats still wait at a held spare port.
     - serious
     - The spare path reports a slot's last accepted beat, and the completion
       waits for that report and for slot-done.
     - ``backpressure`` and ``crossing`` (spare streams held across a
       stripe's last drain, and no completion before the stripe's last spare
       write is accepted, which every run checks), the slot model (seeded
       fault 3)
     - passes
   * - DR17
     - A table write is in flight when the core is reset, and the access is
       carried out again afterwards. An index register that the reset cleared
       sends it to row 0.
     - serious
     - The tables are mapped directly, each access carries its address and
       data, and a 64-bit tile row is read, changed and written as a whole.
     - ``core_reset`` (tables read back after both resets), ``registers``
       (read-back of every table word written during traffic)
     - passes
   * - DR18
     - A raw reset asserted late in a cycle reaches synchronous-reset
       registers and gate enables with no setup margin. Some see it at one
       edge and some at the next, so a macro's write enable and address can
       mix reset and running state and give a false write.
     - serious
     - The assertion is synchronized as well for registers and gate enables,
       and the raw reset only masks the ports' ready and valid.
     - ``core_reset`` (reset asserted between edges); sign-off's crossings
       check on the routed netlists of both levels, which finds the reset
       reaching only synchronizer chains
     - passes; zero-delay simulation cannot show the race itself
   * - DR19
     - A ``CTRL`` write with ``enable`` set is in flight across a core reset and
       is carried out after it, so the engine is enabled while old reads still
       return.
     - serious
     - The ``enable`` bit of a write pending at reset exit is ignored, and
       software sets it with a new access after old reads finish.
     - ``core_reset`` (``CTRL`` and ``STATUS.enable`` read 0 after the
       replayed write)
     - passes
   * - DR20
     - Two lost strips, ``fail_a`` naming the drive of the higher position.
       Nothing said which strip is the first, so the spare maps could be used
       either way round.
     - minor
     - The lower position is the first lost strip and uses map 0, and a single
       lost strip always uses map 0.
     - ``outcomes`` (drives in either order, a single loss held by
       ``fail_b``), ``losses`` with the reference model's cases
     - passes
   * - DR21
     - ``rdata1_valid`` arrives 400 ps after the registers' mean clock and
       opens the crossbar's gate, whose clock comes about 200 ps before its
       registers'. The enable missed by up to 34 ps, and the gate clocked a
       buffer later to meet it made the read-data port registers late by up
       to 78 ps against sign-off's 44.5 ps port skew. The read issue's
       inferred gates on ``rdreq_ready`` did the same.
     - serious
     - No gate enable follows a port in the same cycle. The read-data skid
       buffers run on the free clock and the crossbar's gate opens on their
       valid flags. The request registers keep a hold multiplexer.
     - sign-off's ``clocks`` and ``slack`` checks of the routed top;
       ``crossing``, ``backpressure`` and ``workload`` (beats offered to an
       idle crossbar); ``make check-power``, since the skid buffers now clock
       while the engine is idle
     - passes (port skew 12.6 ps, setup +38.3 ps; idle power 11.9% against
       15%)
   * - DR22
     - Read with no stages of its own, "a drain reads only in a cycle with no
       fold read in F1 or write in F3" admits a drain whose macro read falls
       at the edge of a fold's read (granted a cycle earlier) or write
       (granted three cycles earlier).
     - minor
     - The rule is judged in the drain's grant cycle, with the drain's read at
       the end of the next cycle, as the specification's drain pipeline
       states and the RTL does.
     - the bank's ``read_apart_from_write`` and the slice's
       ``drain_apart_from_fold_read`` and ``drain_apart_from_fold_write``
       assertions in every bench run; ``stream_drain``
     - passes
   * - DR23
     - At 3:2 the north macros at ``219.4 - 84 = 135.4`` um stand 2,820.83 M4
       pitches above the south ones, so one row's 1,068 pins would lie off
       the M4 tracks, and 219.4 um is not a whole number of rows.
     - minor
     - The floorplan rounds the outline down to whole sites and rows (146.286
       x 219.240 um) and puts each macro row on the M4 grid (north at
       135.216 um).
     - the routed slice at 3:2 (no router violation, runs record "Clock tree
       and routing of the slice"); ``make check-targets`` in CI holds every
       SRAM on the M4 track grid, and fails on one moved 5 nm off it
     - passes
   * - DR24
     - The age rule in the arbiter alone. Each bank's read row follows the
       fold's request, to keep grants off the address path. An aged drain
       that wins while the fold at the FIFO head still asks would read the
       fold's row, and 10 of 11 bench runs gave wrong spare data.
     - serious
     - The ECO revision's arbiter also gives the read-row select, the fold's
       request unless the drain has aged, still from registers alone. The
       patch changes ``rbe_slice`` by one line.
     - the ECO revision's bench (every top bench run and the slice bench's
       runs), the patched pipeline model (seeded faults 6 and 7)
     - passes on the ECO revision's RTL


Review of the clock gating changes
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
     - status
   * - DR25
     - The slice gate no longer stays open while a slot is busy. Any state
       behind it that must move between two beats of a stripe, with no term
       of its own in the enable, would stop until the next beat.
     - serious
     - Every stage that moves on its own has a term: F2 and F3 valid and the
       fold terms' busy (F4 write-back), the FIFO, the credit pulse, the
       staged command, the command queue, the drain, pending and held done
       reports. ``slot_busy`` fed nothing else.
     - every top bench run, whose stripes leave gaps of many cycles between
       beats; the netlist runs of sign-off's gatesim on the changed design
     - passes (gatesim 22 of 22 at both levels of both revisions)
   * - DR26
     - A beat without ``wake`` in the cycle before is now lost even in the
       middle of a stripe, and its fields are not captured.
     - serious
     - The top raises ``wake`` before every beat (Clock gates). The slice
       asserts it at its own pins on the free clock.
     - ``beat_after_wake`` in ``rbe_slice`` and the crossbar's assertion
       that ``beat_valid`` follows ``wake``, in every bench run
     - passes
   * - DR27
     - The row-valid words' gates take their enables from the fold and drain
       logic, not from registers alone.
     - minor
     - The enables are internal to the slice and follow no port, so the
       gate's clock arrives with a whole cycle less the tree ahead of it.
       The gating check is timed like any other path.
     - setup on the routed slice of trial 1 (+238 ps on global routes);
       sign-off's slack on the changed design
     - passes (slice setup +266.6 ps, hold +12.1 ps)
   * - DR28
     - A read-data beat offered while its stream sleeps is taken at the
       third rising edge at which its valid is high. If a descriptor makes
       its slot busy before then, a beat of a read issued before a core
       reset is taken as live, where it would have been dropped.
     - minor
     - The interface judges a beat by its slot in the cycle of acceptance,
       which stays so. A stream sleeps only while no slot is busy, and the
       window is the two cycles after such an offer. The interface states
       that, while no slot is busy, the beat is taken at the third rising
       edge of ``core_clk`` at which its valid is high.
     - the bench's core reset runs with beats of earlier reads in flight
     - passes; no directed case for the two-cycle window
   * - DR29
     - Registers that no longer load in every cycle (the pin fields, the
       crossbar's copy of the slot-busy bits) stay unknown after power-on.
     - minor
     - Each is read only after a load: the pin fields with ``pin_valid``,
       the slot-busy copy in the cycle after an accepted beat.
     - the four-state netlist run (``make four-state``) on the changed
       design
     - passes on both revisions
   * - DR30
     - The new gates, inferred and explicit, must pass the clock in scan
       shift, or their flip-flops would not shift.
     - serious
     - ``u_stream_gate`` takes ``scan_en`` as its test enable, and the flow
       ties every inferred gate's test enable to ``scan_en``.
     - ``make scan-shift`` through every chain of the changed design
     - passes (slice 4 chains, 4,490 shift cycles; top 20 chains)
   * - DR31
     - The port registers behind their new gates change their clock
       arrival, and with it the hold buffers on the port paths.
     - minor
     - Counted by endpoint in the runs record "Power recovery toward release
       1.1". The SRAMs now aim ahead of the registers' mean. The pin
       registers' buffers stay higher than in release 1.0.
     - the routed levels' hold buffers by endpoint (slice 4,367 against
       3,450, top 2,956 against 3,662); sign-off's port budgets on the changed
       design, which pass
     - open: the slice's pin registers (1,443 against 1,211); the top's
       spare path skid inputs take 53, against 272 in release 1.0
   * - DR32
     - The top alone idles at 16% of its full load, so the idle figure
       depends on whether the limit is per level or for the engine.
     - note
     - The specification's limit is on the engine's standard-cell power
       (Idle power). The engine idles at 2.54 mW, 6.1% of its 41.72 mW.
     - ``make check-power``, which holds each revision's engine to 15%, to
       90% of its release 1.0 full load and to 2.5 mW idle
     - the ratio passes; the full-load and idle targets fail on the layouts
       with the top's repairs (41.72 against 39.95 mW, 2.54 against 2.5 mW)

Review of the top's repairs
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
     - status
   * - DR33
     - Completions left lowest slot first. With ``cpl_ready`` high one cycle
       in 151 at WIDTH 4, a finished stripe waited 73,448 cycles while
       hundreds that finished later were completed.
     - serious
     - Each slot takes a batch number in the cycle in which it finishes, as
       does a ``none`` or ``error`` completion when the mapper offers it, and
       the release serves the oldest batch (interface, Descriptors and
       completions).
     - ``completion_order``, and the bench's finish-order check in every run
     - passes
   * - DR34
     - An access carried out just before a core reset was acknowledged after
       it, with its effect undone. The register side took the acknowledge in
       the edge at which its view of the core's state fell.
     - serious
     - The register side takes an acknowledge only while it sees the core
       alive, and ``reg_ack`` follows that view a cycle later. An access
       acknowledged within three ``reg_clk`` cycles of the reset may have
       been undone (interface, Resets).
     - ``core_reset`` (64 reset timings against a WIDTH write)
     - passes
   * - DR35
     - After a register port reset the core side still waited on the cut
       table access, and the next access was acknowledged with the cut
       access's word.
     - serious
     - A table access whose request falls is finished by the mapper or the
       spare path but not acknowledged, and other accesses go on.
     - ``reg_reset``
     - passes; the spare map's path has the same repair and no run of its
       own
   * - DR36
     - A permutation table access while ``CTRL.enable`` was 0 and a mapped
       stripe waited for admission locked the register port, the ``CTRL``
       write that would admit the stripe included.
     - serious
     - With the engine disabled, the mapper serves the access ahead of the
       waiting stripe, which keeps its row.
     - ``registers``
     - passes
   * - DR37
     - The tester's ``reg_clk`` chain had its ports on ``core_clk``, so its
       hold was removed with the register port's crossings, and ``scan_en``
       was held constant in both modes.
     - minor
     - ``scan_in[3]`` and ``scan_out[3]`` count from ``reg_clk``, and shift
       leaves ``scan_en`` free (constraints notes, Test ports).
     - sign-off's slack in both modes at both levels
     - passes (setup and hold in both modes at both levels of both
       revisions)
   * - DR38
     - At WIDTH 4 with two lost strips the engine gives 1.231 beats per
       cycle (1.353 on the ECO revision) against 1.6, because folds hold a
       slice's banks and its drain falls to about 0.34 beats per cycle.
     - serious
     - none; the specification's Throughput section gives the figure
     - ``make bench-w4``, ``make eco-bench-w4``
     - open, listed in signoff/pending
   * - DR39
     - The clock's insertion across the levels read 454.9 ps against 450
       ps. SRAM buffers hung their long wires on the tree's nets, which made
       one branch of the slice and the top's mapper late, and a small clock
       gate moved below a large buffer slowed the tracker's branch.
     - serious
     - Each SRAM is fed through a tap buffer beside its feeding net's
       driver, the top's SRAMs aim ahead of the mean, and gates of ICGx3 and
       smaller stay above their buffer (runs record "Top repairs and the
       clock's insertion").
     - ``make check-flat``
     - passes (444.8 ps against 450 ps)
   * - DR40
     - A ``none`` or ``error`` descriptor stays in the mapper until the
       completions of stripes that finished before it have left, and a
       table access waits with it. The interface said that such a
       descriptor completes at once and that the access is acknowledged
       within 20 ``reg_clk`` cycles with slots free and every ready high.
     - minor
     - none in the RTL, since the finish order is the rule. The interface
       (Register port, Where requests meet) and the specification (A
       stripe's life) state the wait: at most 8 ``core_clk`` cycles for each
       waiting completion while ``cpl_ready`` is high, read from the
       tracker's release and its shared read port.
     - none
     - open: no bench run measures the wait or its 8 cycles

Mutants that the bench cannot see
---------------------------------

Sign-off's mutant check draws one-bit faults in the RTL. The table lists every
fault of the latest draw of both levels that survived the bench, as the check
reports it, with "top" or "slice" for the level whose draw found it and the
check's number in that draw. By the reasons given, none of them changes what
is seen at the ports of ``rbe_top``, or it changes only the timing of a
transfer that the interface leaves free, so no test at those ports can catch
it. Where a proof shows this, the row names it.

The equivalence check synthesizes the mutated RTL as the flow does and compares
it with the unmutated RTL after a reset of four cycles, with ``scan_en`` and
``test_mode`` at 0. A slice case places the slice in a small environment that
keeps the rules of the beat channel (a beat only against a credit, and only
after ``wake`` was high in the cycle before) and leaves every other input
free. The environment may spend a credit in the cycle in which it returns,
which is sooner than the top does, so a proof there holds in the top as well.
A top case compares the whole top with its four slices. Mutants of the slice's
clock gate enable reach the macros' clock pins, so those cases compare each
macro through a view that counts an edge only while ``ce_in`` is high, which
is how the macro's model behaves.

Where the equivalence check finds no answer, a slice case is proved by
induction instead. The unmutated slice in the same environment and a mutated
copy on the same inputs form one design, in which every output, every macro
edge and every macro write of the two is compared in every cycle. The first
cycle is a reset from any state, and the registers that are compared in every
cycle are taken as equal in the two copies through it, as the equivalence check
also chooses registers that no reset sets. The macros hold no contents there:
a read gives a free word, the same in both copies, which holds because their
edges, rows and writes are compared. The registers behind the slice's clock
gate take its enable, and the undefined bits that Yosys leaves in unused mux
inputs read as 0 in both copies. A register of the mutated copy that is
compared in every cycle is merged with its twin, and the proof checks instead
that both would load the same next value, so the logic that is the same on
both sides is shared.

The invariants say which registers of the two copies are equal, always or
while their valid flag is set. Those of the unmutated slice alone are these:

- Every credit is in the environment, on the channel, in the FIFO or on its
  way back.
- A fold in F2 means that its credit is on its way back, and a fold in F3 that
  a credit is with the environment or on the channel.
- The FIFO holds at most seven entries.
- In the gate case, a closed gate finds the drain's spacing at 0 and the macro
  pin registers, read-data flags and output registers idle.

They are proved together with the outputs, base and step, so none of them is
assumed. Without the FIFO bound the step of the entry 6 cases fails, and
without the credit of a fold in F2 that of the gate case fails.
The environment of the gate case also keeps the slice's rule that the command
queue never holds more than 16 commands, which the top keeps by sending one
command per slot. The step needs that rule, since otherwise the queue's count
could wrap to 0 while a command is still offered.

``make -f tools/mutant_proof.mk mutant-proof-CASE`` runs one case of the
equivalence check and ``mutant-induction-CASE`` one by induction.
``mutant-proofs`` runs every proved case and the control cases, which have to
differ from the RTL at a port: ``valid_stage4`` in both methods, where the
induction must fail, and the ``busy`` fault of an earlier draw
(``pin_valid | head_valid`` stuck at 0 in the input's busy flag) in the
equivalence check. "Undecided" means that no method found a difference or a
proof within its budget (1,800 s for the equivalence check), which is never
counted as a pass.

.. list-table::
   :header-rows: 1
   :widths: 30 8 44 18

   * - mutant
     - level
     - why the bench cannot see it
     - proof or run
   * - ``rbe_drain.sv``, bit 0 of the reset value of ``spacing``
     - slice 96
     - A command always loads ``spacing`` before the drain can read, and no
       read is requested while no slot is being drained.
     - proved, ``mutant-proof-rbe_drain.spacing_reset``
   * - ``rbe_slice.sv``, ``stage2_valid`` inverted in the fold term of the
       slice's gate enable
     - top 9
     - A fold in F2 left the input FIFO with a pop in the cycle before, so the
       credit register holds the gate open in every cycle in which
       ``stage2_valid`` is set. The mutated gate is therefore open in every
       cycle. A clock while the unmutated gate is closed changes only
       registers that count under a valid flag, and that flag is low.
     - proved, ``mutant-induction-rbe_slice.fold_busy`` (the invariants
       that a fold in F2 holds a credit and that a closed gate leaves nothing
       to clock)
   * - ``rbe_slice_input.sv``, ``head_pop`` stuck at 0 in the shift of
       entry 7 into entry 6 of ``order_slot`` (top) and of ``order_fold_q``
       (slice)
     - top 102, slice 97
     - Entry 6 takes entry 7 only when the FIFO holds eight entries. A beat at
       the head is refused only while its banks write back, which is never
       three cycles running, and a credit takes at least four cycles from a
       pop to the next beat in the FIFO, so at least one credit is always on
       its way and the FIFO holds at most seven.
     - proved, ``mutant-induction-rbe_slice_input.slot_entry6`` and
       ``mutant-induction-rbe_slice_input.fold_q_entry6`` (the invariant that
       the FIFO holds at most seven entries)
   * - ``rbe_reset_sync.sv``, ``port_stage`` stuck at 1 in slice 2
     - top 24
     - The slice's port masks then never act. That matters only in the cycle
       between the fall of ``core_rst_n`` and the edge that starts the
       slice's synchronous reset, since every valid and ready register is
       cleared from then on. The top masks its own end of every slice channel
       with its own port stage, which falls with the same ``core_rst_n``, and
       what crosses a slice channel in that cycle is cleared by the top's
       synchronous reset at the same edge as the slice's registers.
     - undecided, ``mutant-proof-top-u_slice2.rbe_reset_sync.port_stage`` (no
       answer within the budget of 1,800 s). The slice alone differs at its
       ports in that cycle, and at ``drain_data`` with ``drain_valid`` low
       after the reset, so a proof needs the top's masks, resets and skid
       registers as well, in a comparison of the whole top with both clocks,
       which the induction does not cover.
   * - ``rbe_tracker.sv``, the slot compare of ``write_done`` stuck at 1 for
       slot 6
     - top 33
     - Every done report of slice 0 then also marks slot 6. A slot finishes
       when both its spare writes and its slice's report are recorded, and the
       slice reports a slot a few cycles after its last drain beat leaves,
       ahead of the spare path's report of the same beat, so slot 6 still
       completes in the same cycle as without the fault.
     - undecided, ``mutant-proof-top-rbe_tracker.done_slot6`` (no answer
       within the budget of 1,800 s). A proof needs the invariant that slot
       6's own report reaches the tracker no later than the spare path's last
       report of it, which spans slice 0, the spare path and the tracker.
   * - ``rbe_drain.sv``, ``valid_stage4`` stuck at 1
     - slice 5
     - Every beat position of a slot is folded by each of its two or more
       surviving strips before the top sends the solve command, so the
       row-valid bit that the drain reads is always set. The slice alone
       differs at ``drain_data`` for a command whose rows were never folded,
       which only the top's order rules out.
     - control case ``mutant-proof-rbe_drain.valid_stage4`` (differs) and
       ``mutant-induction-rbe_drain.valid_stage4`` (not proved)

Sign-off's latest draw, on the bench and the RTL as they now stand, caught 27
of 30 mutants over all modules and 19 of 20 in control logic at the top, and
29 of 30 and 18 of 20 at the slice. At the slice the check set aside one more
on its own (``read_enable`` stuck at 1 in the macro enable of bank 0, whose
extra reads no output uses). A whole sign-off run of the same RTL drew the
same faults at both levels with the same verdicts. The survivors are those in
the table.

The last runs of the cases gave these results, ``mutant-proofs`` taking 18
minutes in all. The equivalence check ran on two threads (one for the top
cases), and the induction runs its base case and its step side by side on one
thread each.

.. list-table::
   :header-rows: 1
   :widths: 44 18 22 16

   * - case
     - method
     - result
     - wall time
   * - ``rbe_drain.spacing_reset``
     - equivalence check
     - proved
     - 30 s
   * - ``rbe_slice.fold_busy``
     - induction
     - proved
     - 715 s
   * - ``rbe_slice_input.slot_entry6``
     - induction
     - proved
     - 100 s
   * - ``rbe_slice_input.fold_q_entry6``
     - induction
     - proved
     - 101 s
   * - ``top-u_slice2.rbe_reset_sync.port_stage``
     - equivalence check
     - no answer
     - 1,553 s
   * - ``top-rbe_tracker.done_slot6``
     - equivalence check
     - no answer
     - 1,643 s
   * - ``rbe_drain.valid_stage4`` (control)
     - equivalence check
     - differs
     - 9 s
   * - ``rbe_drain.valid_stage4`` (control)
     - induction
     - step fails
     - 59 s
   * - ``rbe_slice_input.busy`` (control)
     - equivalence check
     - differs
     - 13 s

The ECO revision's draws (sign-off of the ECO revision with ``--record`` at
commit bae4c4d, on the RTL before the gating change) left at the slice the
faults that the frozen revision's draw of that RTL left (slice 5, 17, 95, 96,
98 and 103), and at the top its four (top 10, 23, 32 and 103) and two more,
both in the drain age rule:

.. list-table::
   :header-rows: 1
   :widths: 30 8 44 18

   * - mutant
     - level
     - why the top's bench cannot see it
     - run that catches it
   * - ``rbe_bank_arbiter.sv``, ``loss_count == 3'd7`` inverted in the age
       test of slice 1's bank 1
     - top 7 (ECO)
     - The rule changes only in which cycle a drain read of one bank wins
       over a fold. At the top's ports that shows only as the timing of drain
       beats and credits, which the interface leaves free and which passes
       through the crossbar and the spare path, and the bench may not reach
       inside the design.
     - the slice's directed runs fail on it in that one bank:
       ``make eco-fault-bank1_age_compare_inverted`` (age_heavy, age_reset
       and age_sweep fail at ``beat_credit``)
   * - ``rbe_bank_arbiter.sv``, ``loss_flag`` stuck at 1 in slice 3's bank 3
     - top 102 (ECO)
     - The drain then wins after seven losses instead of eight, which moves
       one drain read by a cycle; as above, the top's ports show it only in
       timing that the interface leaves free.
     - ``make eco-fault-bank3_loss_flag_stuck`` (the same three runs fail)

Each of these runs applies a fault patch of eco/faults to a copy of the
patched sources, with the fault confined to the one bank through a
parameter, and passes only if the slice's directed runs fail. ``make
eco-fault`` runs them together with the age rule one loss early in every bank.
