Rebuild engine specification
============================

The rebuild engine reconstructs the strips that one or two failed drives held
in a declustered RAID-6 layout and writes them to spare space. Software hands
it a descriptor for each stripe. The engine looks the stripe up in a
permutation table, reads every surviving strip from the drives, folds the
returning beats into partial P and Q syndromes, solves for the lost strips and
writes them to the spare locations that the spare maps give. A completion is
sent once every spare write of the stripe has been accepted.

The engine is built in ASAP7 as four hardened stripe-buffer slices
(``rbe_slice``, instances ``u_slice0`` to ``u_slice3``) around a central spine
that holds the top's own logic (``rbe_top``). Everything runs on one core
clock except the register port. What is seen at the ports and in the
registers is given in the interface specification. This page gives the
design behind it, its floorplan and clocking, and derives the main sizes and
margins.

Targets
-------

=============================  ==============================================
target                         value
=============================  ==============================================
core clock                     ``core_clk``, 889 ps (1.125 GHz) at SS, 0.63 V,
                               100 C with OCV, hold also at FF
register port clock            ``reg_clk``, 5.0 ns, asynchronous to the core
scan shift                     both clocks at 10 ns
uncertainty                    27 ps setup, 8 ps hold
throughput                     at least 1.6 beats per cycle over the two read
                               streams, random completion order, 64 stripes
idle power                     standard-cell power with no rebuild running at
                               most 15% of full load
static IR drop                 at most 2.5% per rail, 1.0% in a slice and
                               1.5% at the top
Vt mix                         LVT free, SLVT at most 35% of cells at each
                               level
slice outline                  3:2 at 52% utilization
channels between slices        at most 12 um
routing layers                 slices M1 to M5, top up to M7, M8 and M9 power
cells, synthesized             26,203 per slice, 33,666 of the top's own,
                               corrected from the planned 25,000 and 17,000
=============================  ==============================================

The RTL is frozen at commit 7075167. From then on the slice keeps its area,
at most 32,100 um2 (146.286 x 219.240 um at 3:2), set at 52% utilization from
the first synthesis, and the top its die of at most 168,400 um2 (364.01 x
459.00 um), with 11.88 um channels between the slices and a 61.5 um spine.
A later change to the RTL needs a reason from a
report, a review or a failing test.

The port budgets of ``rbe_top`` are 400 ps for read data, since the drive DMA
sits across the die, 445 ps for read requests, 355 ps for spare writes, 320 ps
for descriptors and completions and 2.0 ns for the register port. Each holds in
both directions of its interface, and a ready has its stream's budget. The
other side drives each input through a ``BUFx4_ASAP7_75t_R`` and loads each
output with 4 fF. The slice's port budget is derived below.

Data layout
-----------

A strip is 32 beats of 32 bytes (1 KiB). A stripe has ``W`` strip positions, 4
to 16, set by the ``WIDTH`` register. Positions ``0`` to ``W-3`` hold data,
``W-2`` holds P and ``W-1`` holds Q. Arithmetic is in GF(2^8) with the
polynomial 0x11D and generator 2, and Q is the sum of ``2^i * D_i`` over the
data strips. Drives are numbered 0 to 255.

The engine keeps 64 stripes in flight, 16 in each slice. A stripe's slot is
``{slice[1:0], slot[3:0]}``, and a read tag is ``{slice, slot, position[3:0]}``
(10 bits). A returning beat carries its tag and its beat number (5 bits).
Beats of different strips may arrive in any order and interleave on either
stream.

The permutation table holds, in row ``stripe[7:0]``, sixteen entries of
``{drive[7:0], row[7:0]}``, one for each strip position. A strip's address on
its drive is ``{stripe[31:8], row}`` in strips. The two spare maps hold, for
the same row, the spare drive and spare row of the first (map 0) and second
(map 1) lost strip, and the spare strip address is ``{stripe[31:8], spare
row}``. The lower lost position is always the first lost strip.

Inside a slice, beat ``j`` of slot ``s`` folds into P in bank ``j[1]`` and into
Q in bank ``2 + j[1]``, both at row ``{s, j[4:2], j[0]}``. A bank is 256 rows
of 256 bits, and each slot owns 16 rows in each bank. The P banks (0 and 1) sit
in the north half of the slice and the Q banks (2 and 3) in the south half, so
a solve reads one north and one south bank.

Top units
---------

==================  ==========================================================
unit                job
==================  ==========================================================
``rbe_reg_port``    ``reg_clk`` side of the request/acknowledge port, with the
                    handshake synchronizers
``rbe_csr``         control and status registers in the core domain, and the
                    table accesses
``rbe_desc_queue``  descriptor FIFO, four entries
``rbe_mapper``      reads a permutation row and finds the lost strips
``rbe_read_issue``  one strip read request per surviving strip, one a cycle
``rbe_tracker``     table of 64 slots, admission, beat counting, solve
                    commands, slot release and completions
``rbe_gf_coef``     a slot's solve coefficients from its lost positions,
                    computed iteratively when its solve command is due
``rbe_crossbar``    two read-data streams to four slices, with the solve
                    commands merged into each slice's beat channel
``rbe_spare_path``  four drain channels to two spare-write streams, with the
                    spare map reads
==================  ==========================================================

A stripe's life
~~~~~~~~~~~~~~~

A descriptor enters the four-entry queue while ``CTRL.enable`` is set. The
mapper reads the stripe's row from the four permutation tiles as one 256-bit
word and compares each entry below ``W`` with the failed drives. A stripe that
holds neither drive finishes at once with status ``none``, and the error cases
of the interface specification (Descriptor outcomes) finish with ``error``.
Neither is admitted. The mapper offers the completion and holds the descriptor
until the tracker takes it, which is after the completions of stripes that
finished before it have left.

A stripe with one or two lost positions waits for a slot. The tracker picks the
next slice round robin among slices with a free slot, starting after the last
slice chosen, and takes the lowest free slot there. The slot records the
stripe, the width, the lost positions and the number of beats expected, ``32 *
(W - lost)``. The read issue unit then sends one request for each surviving
position in ascending order, with the tag ``{slice, slot, position}``.

Returning beats are registered at the south pins. The crossbar looks up the
tag's slot in the cycle in which the port accepts the beat, and keeps the
answer with the beat. A beat for a slot that is not busy then, which can only
follow a core reset, is dropped and counted in ``DROPPED``, even if the slot
is admitted again while the beat waits at the pins. The other beats go to
its slice's beat channel with the fold flags and the Q coefficient that follow
from its position and ``W`` (``2^i`` for data position ``i``, 0 with only
``fold_p`` for P, 1 with only ``fold_q`` for Q). The tracker counts the beats
of each slot. When the count reaches the expected number, ``rbe_gf_coef``
computes ``a0``, ``b0``, ``a1`` and ``b1`` from the lost positions and the
crossbar puts the solve command into the same channel, behind the slot's last
beat.

When both streams hold a beat for one slice, only one enters. The stream that
holds the slice keeps it while its next beat is for the same slice, so the
slice sees one strip in order. The lock ends as soon as the holding stream's
next beat goes elsewhere. A lock that waited for the end of a strip deadlocks
when strips interleave (DR2 of the design review). With neither stream
holding, stream 0 goes first.

The slice folds the beats, solves the slot when its command arrives and sends
the recovered beats on its drain channel. ``spare0_`` carries slices 0 and 2
and ``spare1_`` slices 1 and 3. The spare path reads both spare maps when a
slot's first drain beat arrives and writes each recovered beat with its spare
drive and strip address. It reports to the tracker when the slot's last drain
beat (``drain_last``) has been accepted at the spare port. The slice reports
the slot on its done channel once its last drain beat has left the slice. The
tracker sends the completion when it holds both reports, in either order. It
frees the slot when it loads the completion into the register that drives the
``cpl_`` port, since the waiting completion needs nothing more of the slot.
Completions leave in the order in which stripes finish.

A slot finishes in the cycle in which the tracker holds both reports. At the
next edge it takes the current batch number, which every slot that finishes in
that cycle shares, and the number then counts up. A ``none`` or ``error``
completion takes a batch number in the same way when the mapper offers it. The
release serves the oldest batch, lowest slot first, and moves to the next
batch once no slot or mapper completion of it is left, so a completion waits
only for those that finished before it. At most 64 slots and one mapper
completion wait at once, so 7 bits of batch number never wrap onto a waiting
batch.

The finish of a rebuilt stripe follows the edge that accepts its last spare
write by two cycles. The spare path registers its report at that edge, the
tracker's event register takes it at the next, and the slot's flag is set at
the one after. The slice's done report starts at the edge at which the top's
end of the drain channel takes the slot's last drain beat. That beat still
passes the channel's skid buffer and the spare output register, so a spare
port accepts it two edges later at the earliest, while the done report sets
its flag four edges after the beat was taken (through the slice's ready pin,
its pending report, its done register and the tracker's event register). The
done flag is therefore never the later one. A slice drains one slot at a time
for at least 32 cycles, so a done report never waits behind another. This is
the interface's bound of two cycles, and the testbench checks completion order
against it.

The tracker counts a beat as it leaves the crossbar for its slice, not as it
enters at the pins, so the solve command can never overtake the slot's last
beat in the channel. The message model of the model checking page showed
that counting at the pins lets it do so.

Tracker table
~~~~~~~~~~~~~

Each of the 64 slots holds these fields.

=====================  =====  ==============================================
field                  bits   use
=====================  =====  ==============================================
stripe                 32     completion, spare addresses
surviving strips       4      strips to read less one, which marks the last
                              beat
first lost position    4      coefficients, spare map 0
second lost position   4      coefficients, spare map 1
two lost               1      one or two lost strips
state                  6      busy, solve due, solve taken, spare writes
                              done, slice done, finished
finish batch           7      completion order
beats received         9      up to ``15 * 32 = 480``
total                  67     ``64 * 67 = 4,288`` flip-flops
=====================  =====  ==============================================

The table is clocked through eight gates, one for each group of eight slots
(slots ``8k`` to ``8k+7``, which puts each slice's sixteen slots in two
groups).

Slice units
-----------

=====================  =====================================================
unit                   job
=====================  =====================================================
``rbe_slice_input``    pin registers, the credit return and the eight-entry
                       input FIFO
``rbe_fold_term``      multiplies each beat by its Q coefficient (32 GF
                       multipliers)
``rbe_bank_arbiter``   one for each bank, grants the bank to a fold or a
                       drain read in each cycle, folds first
``rbe_bank``           two 256x128 macros, the read-data register, the
                       forwarding select and the XOR
``rbe_row_valid``      one bit for each slot and beat, so the first fold of a
                       P and Q row pair writes without reading
``rbe_solve``          ``SOLVE_BYTES`` lanes of ``a * P ^ b * Q`` (two GF
                       multipliers a lane)
``rbe_drain``          walks a solved slot's rows and sends each recovered
                       beat to the top
``rbe_slice_ctrl``     slot states, solve commands, slot-done reports and the
                       slice's clock-gate enable
=====================  =====================================================

Fold pipeline
~~~~~~~~~~~~~

Every fold reads and writes both rows of its pair, P and Q. A strip that folds
into only one of them (the P or the Q strip) adds a zero term to the other.
One row-valid bit then covers the pair, and a row whose bit is clear is
written as if it had read zero. The drain clears the bit of every pair it
reads, so a reused slot starts from zero without a write to the macros.

The plan names three fold stages, F1 to F3. In the RTL every macro input
but the write data leaves a register, so the grant takes a stage of its own
ahead of them, and the stages are counted from the grant.

==========  ================================================================
stage       work
==========  ================================================================
F1          the beat's two banks are granted, and the row address and the
            bank's enables are loaded into the registers that drive the macro
            pins
F2          the macros read at the end of F2
F3          the macro output is captured in the bank's read-data register,
            and the fold term (the data for P, ``coef * data`` for Q) is
            registered beside it
F4          the forwarding select takes the word this bank wrote in the
            previous cycle when that write was to the same row, otherwise
            zero when the row-valid bit was clear and the read-data register
            when it was set. The select's output is XORed with the fold term
            and drives the write pins. The row is written at the end of F4
==========  ================================================================

The plan's F1, F2 and F3 are F2, F3 and F4 here, and the model checking page
keeps the plan's names. A row goes from read to write-back in two cycles,
within the five that the
architecture allows, and registered read data reaches the write pins in one
cycle. Two beats of one row pair back to back see each other through the
forwarding select, in either order.

A bank cannot read in the cycle in which it writes, so the arbiter refuses a
fold whose read would fall in a cycle in which either of its banks writes. With the bank chosen
by ``j[1]``, a strip arriving in order at one beat per cycle never meets such a
write. Beats 0 and 1 use banks 0 and 2, beats 2 and 3 use banks 1 and 3, and
beat 4 reaches banks 0 and 2 in the cycle after beat 0's write-back. A slice
therefore accepts one beat per cycle. Beats of interleaved strips can meet a
write and then wait in the input FIFO.

Drain pipeline
~~~~~~~~~~~~~~

The solve command travels behind the slot's last beat. The drain therefore
issues its first read only after the last fold of the slot has written back.
For each beat position from 0 to 31 the drain asks for the P bank ``j[1]`` and
the Q bank ``2 + j[1]`` together, and is granted only in a cycle in which
neither bank has a fold read in F1 or a write in F3 (DR3). The P and Q words
reach the banks' read-data registers a cycle later. The solve stage takes them
into its own input register, and the banks can serve folds again at once.

The solve stage computes ``a0 * P ^ b0 * Q`` and, for a slot with two lost
strips, ``a1 * P ^ b1 * Q`` from the same reads. It gives one recovered beat
per cycle at ``SOLVE_BYTES`` = 32, and one every two cycles at 16. The two
outputs of a beat position leave one after the other. The spare side sees
the first lost strip's beat ``j``, then the second's beat ``j``, then beat
``j+1``. Results pass through a short queue to the drain output register, which
holds a beat until ``drain_ready`` takes it. The ready is captured in a pin
register, so the slice learns of a transfer a cycle late and offers a new beat
at most every second cycle. That matches the solve rate at ``SOLVE_BYTES`` =
16. The done channel works the same way. A drain of a row pair that no beat
folded, which the top never causes, reads zero. The drain issues a read only when
the queue has room for its results and the solve stage will be free when the
words arrive.

A slice that takes one beat per cycle in order leaves the drain no bank cycle
at all, because each bank pair has a fold read or write in each cycle. This is
why drains can starve under heavy interleave, and the late change below
addresses it. The fold path can always be refused by its arbiter, so the age
rule changes the arbiter and the select of each bank's read row, which in the
frozen revision follows the fold's request rather than its grant.

Memories
--------

=====  ===================  =====  ==============  ===========================
where  macro                count  size (um)       use
=====  ===================  =====  ==============  ===========================
slice  ``fakeram_256x128``  8      16.72 x 84.0    four 256-bit banks of
                                                   partial P and Q
top    ``fakeram_256x64``   4      16.72 x 42.0    permutation table, one
                                                   256-bit row
top    ``fakeram7_256x32``  2      8.36 x 42.0     spare maps for the first
                                                   and second lost strip
=====  ===================  =====  ==============  ===========================

These are the platform's single-port SRAMs, with a registered read and no
write mask. A macro's signal pins all lie on one long edge, on M4. Their
Liberty views are typical only (25 C, 0.7 V). They carry a 10% derate at each
corner, and any figure that depends on them is an estimate. The platform's
behavioural models OR a write into the old word, and the project keeps a
corrected model of each macro for simulation. Each macro sits behind a
wrapper (``rbe_sram_256x128``, ``rbe_sram_256x64``, ``rbe_sram_256x32``), as do
the clock gates (``rbe_clock_gate``) and the synchronizers (``rbe_sync``,
``rbe_reset_sync``).

The tables are mapped directly into the register space. Each register access
carries its address and data and can be repeated without harm. A
permutation tile row is 64 bits and holds two register words. A write of
one word reads the tile row, replaces that half and writes the row back. The
mapper has priority on the tile port, and the register access waits until the
mapper is done with the descriptor that it holds (interface, Register port),
then does its read and write back to back. While the engine is disabled, a
mapped stripe cannot be admitted, and the ``CTRL`` write that would admit it
queues behind the table access. The access therefore runs ahead of such a
stripe, which keeps the row it has read and is offered again afterwards. A spare map row is one register
word and is written directly, and its access does not wait for the mapper.
The tables keep their contents through both resets and hold no defined value after power-up.

Clocks
------

========  ========  ============================================================
clock     period    use
========  ========  ============================================================
core_clk  889 ps    everything except the register side of the register port
reg_clk   5.0 ns    the register side of the register port, asynchronous to
                    ``core_clk``
shift     10 ns     both clocks in scan shift, with ``scan_en`` = 1 and
                    ``test_mode`` = 1
========  ========  ============================================================

Timing is closed at SS (0.63 V, 100 C) for setup and at FF for hold. Power and
IR drop are taken at TT.

Clock gates
~~~~~~~~~~~

Most of the engine is idle most of its life, and ``core_clk`` is gated by
group. Each gate is an integrated clock gate behind ``rbe_clock_gate`` with
``scan_en`` as its test enable. A gate is open while its domain's synchronized
reset is asserted, to let gated registers see the synchronous reset (DR6).

==================  =====  =============================================
gate                count  open while
==================  =====  =============================================
slice               4      reset, a fold in F2 to F4, the FIFO not empty,
                           a command staged or queued, the drain, a done
                           report pending or held, a credit pulse, ``wake``
                           registered
slice pin fields    4      ``wake`` registered
read-data stream    2      reset, the stream's ready high, or a beat in its
                           skid buffer
mapper group        1      reset, a descriptor being mapped or its reads
                           being issued
crossbar group      1      reset, a beat in a read-data skid buffer or
                           a channel register, a command or wake in
                           flight
spare path group    1      reset, a drain or spare beat held
descriptor queue    1      reset, an entry held or ``desc_valid`` high
tracker slot group  8      reset, a slot of the group busy or being
                           admitted
==================  =====  =============================================

A slice's gate sits next to the slice's clock pin, and each of the top's gates
at the spine end of its group. No gate sits inside a bank's channel. The
slice's pin registers sit behind its gate. To let them capture a beat, the top
raises the slice's ``wake`` input in the cycle before each cycle in which
``beat_valid`` is high. The slice takes ``wake`` into an ungated register,
whose output opens the gate for the edge that captures the beat. The credit
register is included in the enable, because a credit pulse that is set as the
FIFO empties must still be cleared at the next edge. An idle engine then clocks
only the register port, the CSRs, the synchronizers, the wake logic and the
gates' own enables.

A gate's enable must arrive before the gate's own clock, which comes earlier
than its registers' clock by the tree below the gate, about 200 ps at SS for
the crossbar's registers along the spine. No enable therefore follows a port's
valid or ready in the same cycle. The read-data skid buffers at the south pins
(1,084 flip-flops) have a gate for each stream, which opens on the stream's
registered ready and valid flags, never on ``rdata*_valid``. While no slot is
busy and no beat was offered in the cycle before, a stream holds its ready
low, so its gate and its branch of the tree stop. A beat offered then can only
come from a read issued before a core reset. Its valid is registered, ready
rises in the next cycle and the beat is taken in the cycle after. The gate is
open in every cycle in which ready is high, so no accepted beat meets a
closed gate. The crossbar's gate opens on the registered valid flags. The read
issue's request registers, whose load follows ``rdreq_ready``, keep a hold
multiplexer and get no gate of their own (DR21).

The slice's gate opens only for work: a slot that waits for its next beat
keeps nothing open, since each beat opens the gate through ``wake`` (DR25).
The row-valid bits are one 32-bit word for each slot, and a word is clocked
only when a fold sets or the drain clears one of its bits.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously at its pin and released through a synchronizer in its own
domain (``rbe_reset_sync``). The synchronizer's first two stages clear at once
and release after two edges. A third stage makes the assertion synchronous as
well, so registers and clock-gate enables see the reset only at a clock edge.
An assertion that reached synchronous-reset registers late in a cycle could
otherwise be seen by some registers at one edge and by others at the next, so
a macro's write enable and address could come from a mix of reset and running
state and cause a false write (DR18).

Registers take their reset at the second edge after the assertion. At the
first, the third stage falls and the gates open. At the second, all registers,
gated or not, are cleared. The minimum reset length of four cycles of the
domain's clock leaves two cycles of margin. After the release, the domain
leaves reset about three edges later.

The synchronizer also gives ``rst_port_n``, which falls with the raw reset and
rises with the synchronized one. The ready and valid of each core port, and
``reg_ack``, is ANDed with it after its register. No transfer can then
complete at the first edge after the assertion, even with valid and ready
both high (DR8). This is the only use of the asynchronous output.

Each slice has its own synchronizer on its raw ``core_rst_n``. A slice and the
top can leave reset one edge apart, because each synchronizer resolves the
release on its own. This is harmless, because nothing crosses a slice's
boundary until software sets ``CTRL.enable`` again.

A reset of one domain alone clears that domain only.

* A core reset drops the stripes in flight and the queued descriptors
  without a completion, returns the registers to their reset values and keeps
  the tables. No core port accepts or offers a transfer from the assertion
  until the core has left reset. The engine stays disabled until software
  sets ``CTRL.enable`` with a new access.
* A register port reset returns the register side and its half of the
  handshake to idle. The core keeps running, and the registers and tables
  keep their contents.

The register port crosses to the core as a four-phase level handshake, with a
two-flop synchronizer on the request and one on the acknowledge. The register
side starts an access only while the synchronized acknowledge is low. The core
side carries out an access whenever the synchronized request is high and its
acknowledge is low. The address and data cross as held words, qualified by
the synchronized level, and change only while the handshake is idle. A reset
of either side returns its half to idle, and the handshake cannot fall out of
step (DR4). An access in flight during a core reset waits and is carried out
once the core has left reset. Accesses are idempotent, and no register
clears on read.

Each side must also cope with an access that the other side's reset cuts.
The register side takes an acknowledge only while its synchronized copy of
the core's reset shows the core running, and masks ``reg_ack`` with that level
one cycle later. An acknowledge that is crossing when the core reset comes is
then either shown to the host or dropped, and a dropped one leaves the access
waiting, so the core carries it out again after the reset. The copy falls two
``reg_clk`` edges after the core's synchronized reset, which falls at the
first ``core_clk`` edge after ``core_rst_n``, so an acknowledge can rise at
most 10.9 ns (under three ``reg_clk`` cycles) after the assertion. On the core
side, a register port reset removes the request of a table
access that the mapper or the spare path may already be serving. The access
is then finished without an acknowledge, and register accesses go on
meanwhile, so the next access is served with its own data.

Test
----

Scan is full. ASAP7's only scan flop, ``SDFH``, has a ``QN`` output and no
asynchronous reset. A chain therefore inverts at each stage, and each
functional register uses a synchronous reset. Every flip-flop is a scan flop
on a chain except the first two stages and the port stage of each reset
synchronizer, which clear asynchronously, and the third stage of the slice's
synchronizer, which the slice's flow keeps off its chains with the other
three. The third stages of the top's two reset synchronizers (``u_core_reset``
and ``u_reg_reset``) are on the top's chains, and so are both flops of each
handshake synchronizer. ``test_mode`` holds the synchronized resets released,
and the raw reset pins have no effect during test.

There are 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits 3:0 are
the top's own and bits ``4+4k+3`` to ``4+4k`` belong to slice ``k``. No chain
mixes clocks, so the register port's ``reg_clk`` flip-flops (about 85) form one
of the top's four chains and the top's core flip-flops share the other three. A
slice's chains hold about 1,500 to 2,100 flip-flops each and the top's core
chains about 3,900, which gives a shift of about 39 us for each pattern at
10 ns.

A chain is cut from the placed flops and stitched once they are placed. In a
slice, the flops behind one clock gate follow one another. At the top the
chains cross the branches of 16 gates, so once the clock tree stands, each
chain's inner flops are put in order of falling clock arrival, leaf by leaf.
Apart from the links at the chain's two ends, a scan input then comes from a
flop clocked no earlier than its own, and a link between two leaves needs no
hold buffer.

Floorplan
---------

Top
~~~

The top is a rectangle. The slices sit 2x2 around a spine that runs from the
north edge to the south edge.

==============  ================  ===========
instance        place             orientation
==============  ================  ===========
``u_slice0``    north-west        ``MY``
``u_slice1``    north-east        ``R0``
``u_slice2``    south-west        ``MY``
``u_slice3``    south-east        ``R0``
==============  ================  ===========

A slice's pins lie on its west edge. The west slices are mirrored, and each
pin edge then faces the spine. A plain channel of 12 um separates the north and
south slice of each column. It holds no logic, only power straps and the top's
wires.

The spine holds, from north to south, the register port and CSRs, the
descriptor queue and the mapper with the four permutation tiles, the tracker,
and then the crossbar and the spare path with the two spare maps next to the
south pins. Read data is registered at the south pins, crosses the crossbar,
and is registered again at the top's end of each slice channel, in the spine
next to that slice's pins. The north slices' beat channels get one more
register stage on the way up.

Drive-side streams (``rdreq_``, ``rdata*``, ``spare*``) have their pins on the
south edge. Descriptors, completions and the register port are on the north
edge, together with the clock, reset and test pins. The clock enters at the
spine's north end.

The top's outline follows from the slices, the channel and the spine.

::

    width   146 + 40 + 146           = 332 um   (two slices and the spine)
    height  220 + 12 + 220           = 452 um   (two slices and the channel)
    die     332 + 2*5 by 452 + 2*5   = 342 x 462 um = 0.158 mm2

The 5 um margin on each side holds the pins and the ends of the power straps.
It also lets a wire from an M5 pin climb to M6 or M7 before it crosses a
slice, which routes only up to M5.

The spine's width is set by its six macros and the top's own cells. The plan
put the top's 17,000 cells (7,500 flip-flops at 0.36 um2 and 9,500 logic cells
at 0.12 um2, the averages of the slice estimate below) at about 3,900 um2. The
first synthesis gave 31,050 cells and 11,846 flip-flops, about 6,100 um2 after
the scan swap, and the spine below is sized from that. The four tiles stand
upright as a 2x2 block of 33.4 x 84 um and the spare maps side by side as
16.7 x 42 um. With 2 um halos the macros take 4,250 um2.

::

    cells at 40% density   4,100 / 0.40      = 10,250 um2
    macros with halos                           4,250 um2
    width over 452 um      14,500 / 452      =     32 um
    tile block with halos  2*16.72 + 2*2     =   37.4 um

The tile block, not the cell area, sets the minimum, and we take 40 um. The
cells then fill 4,100 / (40 * 452 - 4,250) = 30% of the free spine. The low
density is wanted, because the spine carries the channels. About 1,100
signals (the two north slices' beat channels going up, their drain and done
channels coming down) run the length of the tracker. The 40 um spine gives
about 830 tracks on M5 and 620 on M7, and M7 over the slices is free for any
overflow.

The first placement (runs record "Placement of the top") changed three of
these figures. The top's own logic came to 31,086 cells and 11,846 flip-flops,
about 6,100 um2 after the scan swap, and the tiles were placed back to back
with a lane of logic of at least 8 um on each side, so that their pins face
the logic. That sets the spine at 61.45 um, with the cells at 27% of it. The
slices came out at 146.34 x 219.51 um, and the channel at 11.61 um kept the
north slices on the placement grid, for a die of 364.07 x 459.27 um. With the
slice rounded down to 146.286 x 219.240 um (see below) the spine is 61.51 um,
the channel 11.88 um and the die 364.01 x 459.00 um. For a while the slice
stood 5:3 (137.43 x 233.55 um), with a die of 346.30 x 486.27 um (runs record
"Clock tree, routing and GDS of the top").

The top's standard-cell rows lie only in the spine, around its macros, and the
slices fill most of the die, so a utilization over the whole core says little
about the top. The routed top is held instead to at most 40% of the rows'
area in its own cells and taps, the density at which the spine was sized. A
denser spine would leave too few tracks for the slice channels that run along
it.

The pins count as follows.

========================  ====  ==========
group                     pins  edge
========================  ====  ==========
``rdreq_``                52    south
``rdata0_``, ``rdata1_``  546   south
``spare0_``, ``spare1_``  606   south
``desc_``, ``cpl_``       88    north
``reg_``                  79    north
clocks, resets, test      46    north
total                     1417
========================  ====  ==========

At one pin every 0.384 um on each of M5 and M7, which leaves routing tracks
between pins, the 1,204 south pins need 1,204 / 2 * 0.384 = 231 um of edge.
They are centred on the spine and reach past it along the south slices, and
their wires run to the spine on M6 and M7 over those slices. The 213 north
pins need about 41 um, about the spine's width.

Slice
~~~~~

Each slice is a rectangle of 3:2 with its tall side along the spine, at 52%
utilization counted as standard cells, taps and macros over the core. The
eight macros stand upright in two rows along the north and south edges. The P
banks (0 and 1) stand in the west column and the Q banks (2 and 3) in the east
one, so bank 0 is north west, bank 1 south west, bank 2 north east and bank 3
south east. The two macros of a bank face each other across a channel, the
west one mirrored so that both pin edges face the channel. The channel holds
the bank's read-data register, the register of its last write, the forwarding
select and the XOR, which keeps the read-modify-write loop local. The two
columns stand east of an 18 um strip along the west pin edge, 4 um apart.

The free area is that strip, the four bank channels and the band between the
rows. The band holds the pin registers, the input FIFO, the fold term, the
solve stage and the drain. With the P banks west and the Q banks east, the P
fold term serves only the west banks and the Q fold term only the east ones.
A fold therefore crosses the middle of the band once, on its Q side, and a
drain's Q read data crosses once after the select between banks 2 and 3. After
placement about 760 nets cross the middle, against about 1,600 when the P banks
stood in the north row and the Q banks in the south row (runs record "Clock
tree and routing of the slice"). Only M2 and M4 run east and west below M5.
Beside each bank's arbiter the floorplan keeps free room for the late change
below.

The slice's 566 pins (288 inputs and 278 outputs) lie on the west edge on M4,
one every 0.192 um, which takes about 109 um of the edge, centred on the
band. Signals route on M1 to M5, and the supply pins are on M5.

The outline is derived from the macro area and the cell estimate.

The ASAP7 scan flop ``SDFHx1`` is 1.35 um wide on the 0.27 um row, 0.36 um2.
The slice's logic is mostly the XOR trees of the GF multipliers, 2:1 selects
and buffers. A two-input XOR or an AO22 is 0.13 um2, and a NAND2, an inverter
or a small buffer 0.04 to 0.07 um2, so we take 0.12 um2 for an average logic
cell. With 6,000 flip-flops among 25,000 cells this gives
``(6,000 * 0.36 + 19,000 * 0.12) / 25,000 = 0.18`` um2 per cell, about
4,500 um2 in all. The first synthesis gave 5,358 um2 of standard cells with
the scan flops swapped in (runs record "Synthesis"), which sets the outline::

    macros     8 * 16.72 * 84                      = 11,236 um2
    cells      5,358, and 2% for taps               =  5,465 um2
    core       (11,236 + 5,465) / 0.52             = 32,117 um2
    3:2        sqrt(32,117 / 1.5) = 146.3 um wide,  219.5 um tall

Both sides are rounded down to the site and row grids, to 146.286 um (2,709
sites) and 219.240 um (812 rows), which keeps the core at 32,072 um2, inside
the 32,100 um2 kept from the RTL freeze. The north macros then stand at
135.216 um, a multiple of the 0.048 um M4 pitch, and the band is 51.2 um high,
which gives 1,066 M4 tracks.

The first routed slices kept the P banks in the north row and the Q banks in
the south row. At 3:2 the router then left 111 to 1,035 shorts and spacing
faults in the band, where about 1,050 nets of the east banks crossed its
middle, and at 1.6:1 still 71, while a 5:3 outline closed with none. A
change in the RTL would also have halved the crossing (the Q multiply of the
east banks done on their side of the band, and their read data narrowed to
the solve stage's 128 bits before it crosses). The rearranged banks do the
same without an RTL change.

A bank channel is ``(146.3 - 18 - 4 * 16.72 - 4) / 2 = 28.7`` um wide. It
holds about 524 flip-flops and 512 select and XOR cells, about 350 um2 with
buffers, which fills it to about 17% over the 84 um macro height. The macros'
267 signal pins on each channel edge lie at a 0.288 um pitch on M4, which the
channel's M4 tracks meet directly.

The 52% holds for the placed slice. The clock tree, hold buffers and timing
repair add cells after placement, so the routed slice is held to a band of 49%
to 58% instead. The first placement put 5,590 um2 of standard cells in the
32,123 um2 core, at 52.8% in all. We allow these cells to grow by a quarter,
about 1,400 um2 or 4.4 points, which gives 57.2%, and round the upper end up to
58%. A routed slice below 49%, the lower end allowed at placement, would mean
that the outline had grown. Fill and decap cells are not counted.

Budgets
-------

Slice port budget
~~~~~~~~~~~~~~~~~

Every slice port is registered inside the slice next to its pin, and the top
registers its own end of each channel in the spine, next to that slice's
pins. A slice input is therefore driven by the top's end register through a
short wire, and a slice output is taken by the top's end register after a
short wire. We give 0.35 ns of outside delay to each slice input and output,
about 40% of the period, against the mean clock arrival.

The top's side of the path is the end register's clock-to-output and the
wire to the slice pin. The end registers sit at most 20 um across the spine
from the slice's edge, and the pins spread 109 um along it, so a wire runs
at most about 55 + 20 = 75 um. We allow 100 um for detours.

======================================  ===========
item                                    at SS
======================================  ===========
clock-to-output of the end register     50 to 70 ps
buffered wire, 100 um at 40 to 60 ps    40 to 60 ps
uncertainty                             27 ps
sum                                     117 to 157 ps
======================================  ===========

The 0.35 ns budget is more than twice this sum. The rest covers the skew
between the top's clock tree and the slice's own insertion delay, the 5% OCV
derates, and end registers that the top's placement puts farther away. The
slice keeps ``889 - 350 - 27 = 512`` ps from a pin to its pin register, which
needs only a few um of wire and a setup time. The split costs the slice
nothing. The minimum outside delay is 0.

Clock across the levels
~~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off times the other level through its views, so the clock
of both levels together is judged only in a flat run. The slice port budget
above leaves ``350 - 157 = 193`` ps for the skew between the levels, the
derates and end registers placed farther away. These bounds share it out.

=================================  ========  ===============================
figure                             bound     reason
=================================  ========  ===============================
insertion delay of ``core_clk``    450 ps    paths between the levels share
at SS, to its latest sink                    only the clock's root, so the
                                             5% derates each way take 10% of
                                             the insertion, here 45 ps
skew of ``core_clk`` at SS and FF  100 ps    193 ps less 45 ps of derates
                                             and 50 ps for end registers
                                             another 100 um away
=================================  ========  ===============================

Both figures count every sink of ``core_clk`` at both levels, the top's
registers, the four slices' registers and the SRAMs' clock pins, and leave
out the clock gates. They are measured without the derates, which the
insertion bound already counts. The skew is the latest arrival less the
earliest over all sinks, so it also bounds the skew between any two
registers that share a path. The flat run also times setup at SS with
maximum RC and hold at FF with minimum RC in both modes, with the top's
constraints and its 5% derates. Its slack must not be negative.

Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat channel uses credits rather than a ready. The top holds eight
credits for each slice after reset and spends one for each beat or command.
A credit comes back after this loop, counted in edges from the one at which
it is spent, for a beat that leaves the FIFO in the first cycle it is there.

================================================  =====  =====
register                                          south  north
================================================  =====  =====
first register after the crossbar (credit spent)  0      0
top's end register of a north slice               \-     1
slice pin register                                1      1
FIFO write                                        1      1
credit register at the slice pin                  1      1
top's end register                                1      1
north stage on the way back                       \-     1
credit counter                                    1      1
loop in cycles                                    5      7
================================================  =====  =====

For a south slice the first register after the crossbar is the top's end
register. A north slice's channel has the extra stage in both directions.

To sustain one beat per cycle a slice needs as many credits as its loop is
long, seven for a north slice. The FIFO has eight entries, so a north slice
can also absorb one refused cycle without a gap at its input, and a south
slice three. With the four entries first planned, a slice took 4/5 or 4/7 of
a beat per cycle (DR9).

Throughput
~~~~~~~~~~

Two streams of one beat per cycle give at most 2 beats per cycle. Each slice
takes one beat per cycle. With slices chosen at random, both streams' next
beats are for the same slice about a quarter of the time, and then only one
enters. This gives ``2 * 3/4 + 1 * 1/4 = 1.75`` beats per cycle before drains
and admission gaps.

Drains take bank cycles from folds. A beat's fold reads and writes two banks,
four bank cycles, and a slot's drain reads 32 beat positions from two banks,
64 bank cycles, whatever the number of lost strips. The table gives the share
for one stripe.

===  ====  ==========  ==========  ===========  =================  ===========
W    lost  fold bank   drain bank  drain share  drain cycles at    fold cycles
           cycles      cycles                   32 / 16 bytes      at 1 beat
===  ====  ==========  ==========  ===========  =================  ===========
16   1     1,920       64          3.2%         32 / 64            480
16   2     1,792       64          3.4%         64 / 128           448
4    1     384         64          14%          32 / 64            96
4    2     256         64          20%          64 / 128           64
===  ====  ==========  ==========  ===========  =================  ===========

At 1.75 beats per cycle each slice takes about 0.44 beats per cycle, so folds
keep a bank pair busy in about 44% of cycles and the drain finds free cycles. A
slice's written share is ``lost / (W - lost)`` beats for each beat folded. At
``W`` = 16 the two spare streams together carry 0.12 to 0.25 beats per cycle.

At ``W`` = 4 with two lost strips the share is one, so a slice would have to
drain about 0.44 beats per cycle. The drain gives 0.5 at ``SOLVE_BYTES`` = 16
only in bank cycles that folds leave free, and folds win the banks. In the
testbench's ``throughput_w4`` run the 64 spare writes of a stripe span about
198 cycles on the frozen revision and 183 with the age rule, 0.32 and 0.35
beats per cycle. The slots then fill with stripes whose beats are all in and
that wait for their drain, admission stops, and the rate falls below the 1.6
beats per cycle required. The run takes 480 descriptors at ``WIDTH`` 4, each
with two lost strips at random positions, keeps 64 stripes in flight, returns
each strip as 32 beats in order on one stream, in random order 2 to 60 cycles
after its request, holds every ready high and takes the rate over the middle
60% of the beats.

==========  ===========================  ======================
revision    ``throughput_w4``, seeds 1,  ``workload``, seed 1
            2 and 3 (beats per cycle)    (beats per cycle)
==========  ===========================  ======================
frozen      1.231, 1.210, 1.231          1.742
age rule    1.353, 1.345, 1.359          1.721
==========  ===========================  ======================

The design therefore meets the target at ``W`` = 16 and misses it at ``W`` = 4
with two lost strips on both revisions. The miss stands in the pending list,
and ``make bench-w4`` and ``make eco-bench-w4`` run it outside the sign-off
bench, which must pass.

The cycle-level model measures the figure with drains, admission and read
issue included. Its result, at both solve widths and with DR9's four-entry
FIFO, is given in the runs record "Throughput estimate". The testbench's
workload run measures the same figure on the RTL.

Flip-flops
~~~~~~~~~~

The plan budgeted 6,000 flip-flops in a slice and 7,500 in the top, where the
design review had raised the top's first estimate of 4,500 (DR12). The
synthesized netlists hold 8,856 in a slice and 12,385 in the top. The budget
is corrected to these synthesized figures, as are the cell counts among the
targets, and neither level is padded or cut to meet the planned ones. The
table sets the groups that the review counted at the top against the
synthesized netlist.

================================================  ===========  ===========
group                                             planned      synthesized
================================================  ===========  ===========
tracker table, 64 slots                           3,712        4,288
top's end registers of the four slice channels    2,216        3,297
north stage, beat channel and credit, two slices  558          556
read-data pin registers, two streams              546          1,100
spare-write output registers, two streams         606          1,238
permutation row, stripe and lost positions        330          483
descriptor queue, four entries of 50 bits         200          208
register port, CSRs and synchronizers             about 300    290
spare map lookups in the spare path               \-           352
waiting commands, slot-busy copy in the crossbar  \-           226
other control                                     about 100    347
total                                             about 8,600  12,385
================================================  ===========  ===========

The top goes beyond the plan mostly where its valid/ready channels end. Each
such end is a two-entry skid buffer, which lets its ready come from a
register, where the plan counted one register. The read-data pins (1,100
against 546), the top's ends of the four drain channels (2,148 against 1,076)
and the spare-write outputs (1,238 against 606) hold about 2,260 flip-flops
more than planned. The tracker table comes next. A slot has 67 bits where the
plan counted 58, and 8 of them (the finish batch and the finished flag) keep
completions in the order in which stripes finish, which leaves the table 576
above the plan. The spare path also keeps each drain channel's stripe and
spare addresses while its slot drains, besides the spare map registers (352),
and the crossbar keeps a waiting solve command for each slice and a copy of
the slot-busy bits (226). The plan counted neither. The rest is smaller. The
mapper holds the 64-bit word of a table write (128), and the tracker's
registers outside its table and the slice channels' ends take 205.

A slice's groups came out near the plan, with 2,247 flip-flops in the FIFO,
556 pin registers, 576 in the row-valid unit, 640 held in the solve stage and
1,068 in the drain's result queue. The four bank channels hold 2,096 and the
fold term 834, together less than the 3,160 planned. The slice control's queue
of solve commands, 16 entries of 38 bits (608), was not counted, and it is
about the whole difference from the 8,300 planned.

Size by unit
~~~~~~~~~~~~

The tables give the standard cells and flip-flops of each unit, counted by
``make unit-sizes`` in the synthesized netlists of the current RTL, with
``SOLVE_BYTES`` = 16 and inferred clock gates, before scan and layout.
Flattening keeps the names of flip-flops, macros and the RTL's own clock
gates, but not of logic cells. A logic cell is therefore counted with the unit
whose registers, macros or named cells it drives, or, where it drives several
units, with the unit that feeds it. The few cells that neither rule places are
shared. Macros are left out of the cell counts. Synthesis's own totals, 26,211
and 33,676, also count the macros and, at the top, the four slices.

=====================  ======  ==========  ==========================================
unit (slice)           cells   flip-flops  registers
=====================  ======  ==========  ==========================================
``u_drain``            8,010   2,063       result queue of four beats (1,068), the
                                           solve stage's held P and Q words and
                                           coefficient multiples (640), the output
                                           register (270), the read sequence
``u_fold_term``        6,024   834         the beat's data, its P and Q fold terms,
                                           the coefficient's eight multiples
``u_input``            3,355   2,525       eight-entry FIFO (2,247), pin registers
                                           (277), credit
``u_row_valid``        2,825   576         a bit for each slot and beat (512), the
                                           fold's and the drain's 32-bit words
``u_ctrl``             1,498   716         solve command queue (608), staged and
                                           current command, slot states, done
                                           report register
``u_bank``, four       4,313   2,096       read-data register and last write (512)
                                           and control (12) of each bank, which also
                                           holds two macros
``u_fold``             113     41          fold pipeline stages
``u_reset_sync``       13      4           reset synchronizer
``u_clock_gate``       7       \-          the slice's gate and its enable
slice level            2       1           ``wake`` register
shared                 43      \-
total                  26,203  8,856
=====================  ======  ==========  ==========================================

=====================  ======  ==========  ==========================================
unit (top)             cells   flip-flops  registers
=====================  ======  ==========  ==========================================
``u_tracker``          12,729  4,514       slot table (4,288), table read port,
                                           admission, solve hand-off, finish
                                           order, release, completion and event
                                           registers
``u_spare_path``       8,790   3,738       skid buffers at the four drain channel
                                           ends (2,148), spare-write outputs
                                           (1,238), lookup context and spare map
                                           registers (352), and two macros
``u_crossbar``         8,124   3,010       read-data skid buffers (1,100), slice
                                           channel ends with credits (1,128), north
                                           stage (556), waiting solve commands,
                                           slot-busy copy and stream locks (226)
``u_mapper``           1,684   483         permutation row (256), table write word
                                           (128), descriptor and lost positions,
                                           and four macros
``u_csr``              841     198         control registers, counters, read data,
                                           table access
``u_gf_coef``          572     69          coefficients and iteration state
``u_read_issue``       457     73          read request registers (51), positions
                                           still to read
``u_desc_queue``       254     208         four descriptors of 50 bits, pointers
``u_reg_port``         162     84          held address and data, read data,
                                           handshake and synchronizers
reset synchronizers    16      8           ``u_core_reset`` and ``u_reg_reset``
shared                 37      \-
total                  33,666  12,385
=====================  ======  ==========  ==========================================

Most of a slice's logic is GF arithmetic. The fold term's 32 multipliers count
with its Q term register, and the solve stage's lanes with the result queue
that takes their output. The largest units divide by register group as below,
a group being the registers of one name in the RTL without their indices.

================  =========================================  ======  ==========
unit              register group                             cells   flip-flops
================  =========================================  ======  ==========
``u_input``       FIFO data (``entry_*``)                    2,440   2,112
``u_input``       FIFO order (``order_*``)                   510     128
``u_input``       pin registers (``pin_*``)                  286     277
``u_input``       count, pointer, credit and shared logic    119     8
``u_drain``       result queue (``entry_*``)                 4,562   1,068
``u_drain``       solve stage (``u_solve``)                  1,740   640
``u_drain``       output register (``u_output``)             1,378   270
``u_drain``       read sequence, coefficients and the rest   330     85
``u_tracker``     slot table (``g_group``), with its gates   8,844   4,288
``u_tracker``     table read port (``port_*``)               1,146   41
``u_tracker``     solve hand-off (``solve_*``)               448     17
``u_tracker``     completion and release                     323     75
``u_tracker``     finish order (``batch_*``, ``early_*``)    113     22
``u_tracker``     admission and events                       357     71
``u_tracker``     logic of several groups                    1,498   \-
``u_spare_path``  drain channel ends (``head``, ``skid``)    4,404   2,148
``u_spare_path``  spare-write outputs (``out_*``)            3,124   1,238
``u_spare_path``  lookup context and spare maps              552     352
``u_spare_path``  clock gate and logic of several groups     710     \-
``u_crossbar``    read-data pins (``head``, ``skid``)        2,324   1,100
``u_crossbar``    slice channel ends (``stage_*``, credits)  3,565   1,128
``u_crossbar``    north stage (``north_*``)                  1,671   556
``u_crossbar``    solve commands, slot-busy copy, locks      296     226
``u_crossbar``    clock gates and logic of several groups    268     \-
================  =========================================  ======  ==========

Idle power
~~~~~~~~~~

Without a rebuild running, standard-cell power must be at most 15% of full
load, because the controller's enclosure budget counts idle power and the
engine is idle most of its life. At full load all flip-flops are clocked. The
engine has 35,424 flip-flops in the four slices and 12,385 in the top (the
synthesized counts above).

With the first gating plan the tracker table (about 3,700), the slice pin
registers (about 2,200) and the descriptor queue stayed ungated, about 21% of
all flip-flops, which put idle at 16 to 19% of full load (DR10).

Idle power is clock power, not leakage. Standard-cell leakage is under 1.5%
of either level's power at TT (runs record "Power recovery toward release
1.1"). Release 1.0 took 5.13 mW idle, 11.55% of its 44.4 mW, of which 1.62 mW
went to the read-data skid buffers, 1.03 mW to the top's trunk and 0.54 mW to
the 57 gates on it. Full load spent 1.75 mW in each slice's tree below its
gate, which was open in 65% of the cycles while a slice takes a beat in 25%
of them.

Release 1.1 aims at 90% of release 1.0's full load, 0.9 x 44.4 = 40.0 mW for
the engine, and at half of its idle power, 2.5 mW. With the gates above, an
idle engine clocks the top's trunk, the slices' trunks and about 300
flip-flops of the register port, the CSRs, the synchronizers, the wake logic
and the status counters. The trunk's 92 buffers (0.84 mW), those flip-flops
(0.58 mW) and the slices' trunks and leakage (4 x 0.125 mW) give about 2.4 mW.
At full load the slice gate opens only for work, in about 37% of the cycles,
which takes about 1.1 mW from each slice. The idle run's power against the
workload's gives the figure. The ECO revision took 46.8 mW at full load and
5.13 mW idle in release 1.0, so it aims at 42.1 mW and the same 2.5 mW.

Both powers are taken at TT on the final netlists with extracted parasitics.
Full load is the workload run as a whole. Idle is the idle run between its
printed ``idle_start_ns`` and ``idle_end_ns``, which leaves out the reset and
the table writes ahead of the window. Standard-cell power is the clock,
register and logic power of a level without its macros, and the engine's is
the top's plus four times the slice's, each slice counting with the activity
of ``u_slice0``.

IR drop and macro power
~~~~~~~~~~~~~~~~~~~~~~~

The static IR budget of 2.5% per rail is shared between the levels, because a
slice cell sees the top's drop to the slice's pins plus the slice's own drop.
At TT (0.7 V) this gives 7.0 mV in a slice, measured from its M5 supply pins,
and 10.5 mV at the top, from the bumps to the slice pins and the top's own
cells. The top gets the larger share because its grid carries the current of
all four slices. The two levels' worst drops on a rail are added for the
check of the whole, even where they lie apart, so the sum is an upper bound.

=====================  =======  =====  ===============
macro                  power    count  total
=====================  =======  =====  ===============
``fakeram_256x128``    2.0 mW   32     64.0 mW (16.0 mW
                                       in each slice)
``fakeram_256x64``     1.2 mW   4      4.8 mW
``fakeram7_256x32``    0.8 mW   2      1.6 mW
total                                  70.4 mW
=====================  =======  =====  ===============

M8 and M9 carry power over the whole top. Each rail's bumps stand on a 50 um
grid, and the two grids lie half a pitch apart in both directions, centred on
the die, which gives 63 VDD and 60 VSS bumps on the 346.30 x 486.27 um die.
Under each column of bumps M9 runs as five 1.8 um straps at a 3 um step, which
the 16 um pad covers, so M9 alternates between VDD and VSS every 25 um. M8
crosses these columns in groups of three such straps, every 25 um for each
rail, and one more VSS group runs halfway between the core's bottom edge and
the lowest VDD group, because the spine's south end lies 36 um below the
lowest VSS group. The kit allows no wire wider than 2 um on M8 and M9. Sign-off feeds each
rail over the footprint of its pads on M9, 25 points on each pad, because a
single point for each bump reads about twice the drop (DR15). The floorplan
writes these points from the die outline.

Below M8, M7 and M6 straps at a 10.8 um pitch carry the current to the spine's
M5 straps and rows and to the slices' M5 supply pins, which run the slices'
full height at a 5.4 um pitch. A 0.12 um M5 strap has 3.9 ohm per um, and the
drop analysis takes a slice's current in at the middle and the ends of each
strap. A pair of 0.544 um M6 straps therefore crosses each row of slices at its
middle, and another runs just inside each slice edge that the regular M6
straps leave more than 1.5 um away.

Design decisions
----------------

The points below were decided after the first design review, and the
interface specification states each as a rule at the ports.

* The tables are mapped directly into the register space instead of through
  an index register. An index register that a core reset cleared would send
  a replayed table write to the wrong row (DR17). A tile's 64-bit row is read,
  changed and written as a whole within one access.
* A completion is sent only after every spare write of the stripe has been
  accepted at a spare port and the slice has released the slot. Software that
  sees the completion can read the rebuilt strips (DR16).
* The reset assertion is synchronized for registers and gate enables, and
  the raw reset only masks the ports' ready and valid (DR18).
* The ``enable`` bit of a ``CTRL`` write is ignored when its request is
  already in the core's request synchronizer as the core leaves reset. That
  covers every write in flight across the reset and every one whose
  ``reg_req`` rises more than half a ``reg_clk`` period before the release.
  Writes started from then to four ``core_clk`` cycles after the release may
  go either way, so software enables the engine with a later access, after old
  reads have finished (DR19).
* Lost strips are ordered by position. The lower lost position is the first
  lost strip and uses spare map 0, and a single lost strip always uses map 0,
  whichever failed drive held it (DR20).

Drain age rule (late change)
----------------------------

The bank arbiter gives folds priority over drains. The next stepping adds an
age rule to ``rbe_bank_arbiter``. A drain that has lost arbitration eight
cycles running wins the next one. This stops spare writes from starving under
heavy interleave. It costs about 60 gates and a 3-bit counter per bank. The
rule awaits approval, so both revisions are delivered: the frozen design
without the rule, and the ECO revision with it.

A loss is a cycle in which the drain asks for the bank and is not granted,
whether a fold read or a write-back holds the bank. The rule needs nine states
(no loss up to eight losses), one more than a 3-bit counter holds, so each
arbiter keeps a flag beside the counter that is set while the drain's request
waits (DR13). In the RTL they are ``loss_flag`` and ``loss_count`` of each
``g_bank[x].u_arbiter``, with a synchronous reset.

====  =======  ==============================================================
flag  counter  state
====  =======  ==============================================================
0     000      the drain is not waiting
1     c        the drain has lost ``c + 1`` cycles running, ``c`` from 0 to 6
1     111      eight losses or more, and folds are refused on this bank until
               the drain is granted
====  =======  ==============================================================

A grant, or a cycle without a drain request, returns the arbiter to flag 0 and
counter 0. A fold already past F1 still writes back, so after eight losses the
drain is granted in the first cycle without such a write, at most two cycles
later, and the counter stays at 111 until then. A drain read therefore waits
at most ten cycles. Banks ``x`` and ``2 + x`` always serve the same folds and
drains, so their two arbiters step together.

The wait bound also bounds the interval between two spare writes of one
stripe, counted from the stripe's first spare write. We derive it for the
workload run, with ``SOLVE_BYTES`` = 16 and these assumptions:

* ``spare0_ready`` and ``spare1_ready`` are high in every cycle, as the
  testbench drives them in that run.
* Two slices share each spare stream (slices 0 and 2, slices 1 and 3).
* No core reset happens during the drain.

In the slice, a read granted in cycle ``g`` gives its first drain beat in
``g + 7`` and, with two lost strips, the second in ``g + 9``, with
``drain_ready`` high. The output register offers a beat at most every second
cycle (Drain pipeline), so a beat that finds it busy leaves two cycles after
the beat ahead of it. A slot with one lost strip asks for its next read two
cycles after a read. With two lost strips it asks four cycles after a read, or
five when the result queue is still full. Each read is granted at most ten
cycles after it is asked. Counted from the grant of one read, the next read's
first beat leaves at most 2 + 10 + 7 cycles later with one lost strip and
5 + 10 + 7 with two, or two cycles after the beat ahead of it where it waits
for the output register. The earlier read's last beat leaves at least 7 or 9
cycles after its grant.

In the top, a drain beat goes through the channel's skid buffer in the spare
path and the spare-write output register, and is at the spare port two cycles
after the slice offers it. With the spare ready always high the output
register never holds a beat back, so the skid buffer's second entry stays
empty and ``drain_ready`` stays high. When both slices of a stream have a
beat waiting, the spare path takes them in turn. Each slice offers at most one
beat every second cycle, so a beat waits at most one cycle for the other
slice. The look-up of the spare maps holds back only a slot's first beat,
and the beats queued behind it leave closer together, not further apart.

::

    one lost strip    2 + 10 + 7 - 7        = 12 cycles at the slice
    two lost strips   5 + 10 + 7 - 9        = 13 cycles at the slice
    spare port        13 + 1 (shared stream) = 14 cycles

The interval between two spare writes of one stripe is therefore at most 14
cycles with the rule. Without it there is no bound, and the frozen revision
reaches 255 cycles in the workload run. An arbiter of slice 0 that never ages,
or that ages one loss before its partner bank, gives 192 or 20 cycles there,
and both exceed the bound. Two faults stay within it. A rule that ages a
loss early in every bank shortens the interval (12 cycles), and an age
compare inverted in bank 1 of slice 0 gives 14 cycles, which the bound
allows. The slice's directed runs catch both.

The rule cannot stay inside the arbiter alone. A bank's read row is selected
by the fold's request, not by its grant, so that no grant reaches the address
path (Fold pipeline). Without the rule a drain is granted only when no fold
asks for its banks, and the select always names the drain's row when the drain
reads. An aged drain is granted while the fold at the FIFO head still asks,
and the bank would then read the fold's row. A patch of the arbiter alone
gives wrong spare data in every top bench run that carries traffic. The
arbiter therefore has a third output, ``fold_select``, which is the fold
request while no drain is aged, and ``rbe_slice`` selects each bank's read row
with it. The select still comes from registers alone. This adds four AND gates
and moves the select of the 32 read-row bits.

The frozen design's RTL, testbench and scripts stay as they are. The ECO
revision's RTL, testbench and reference model are patches in ``eco/``, which
``make eco-src`` applies to a copy under ``build/eco/src``, and
``signoff/rbe_slice_eco.toml`` signs off the copy's function with the slice's
limits. The patched benches take the define ``RBE_AGE_RULE`` for the ECO
revision and check each revision against its own rule, so
``make eco-frozen-bench`` also runs them on the frozen RTL.

==================  ==========================================================
run                 what it checks
==================  ==========================================================
``age_sweep``       slice bench. Bursts of 1 to 14 beats reach the FIFO head
                    from four phases to a drain request on banks 0 and 2 and
                    on banks 1 and 3. Drains lose 0 to 10 cycles, some lose
                    seven and then win with no fold asking, and some win over
                    a fold after eight.
``age_heavy``       slice bench. Beats of four slots interleaved in pairs keep
                    both bank pairs busy in every cycle while a slot drains.
                    With the rule every drain read waits at most ten cycles,
                    without it the drain waits for the stream to end.
``age_reset``       slice bench. A core reset while the drain has lost two to
                    five cycles. The next drain must again lose eight before
                    it wins over a fold.
``stream_drain``    top bench. With the rule the earlier stripes of slice 0
                    are written to spare while the later ones stream in order.
``workload``        top bench. Prints the longest interval between two spare
                    writes of one stripe beside the throughput. With seed 1
                    and 128 stripes it fails if the interval exceeds the
                    bound of 14 cycles derived above, or, without the rule,
                    the recorded 255 cycles. This catches an arbiter of
                    slice 0 that never ages or ages a loss early (192 and 20
                    cycles).
==================  ==========================================================

The slice bench drives one slice at its own ports and keeps a cycle model of
its input FIFO, bank arbitration and drain reads. Every credit and every drain
beat must come in the cycle that the model gives, with the data that the
model's P and Q sums give. The directed runs are an extra bench of the sign-off
configuration, so its coverage and mutant checks run them; at a release only
the design's own bench counts for mutants, which is why the workload run holds
its interval to the bound. With the threshold
one loss early all three fail (``make eco-fault``). The pipeline model
checks the rule at a limit of one loss, with the read-row select, and its seeded
faults 6 (select by the request alone) and 7 (no refusal of an aged drain's
banks) are both found.

The figures below compare the two revisions. Intervals and waits are in
cycles, and the cycle model's estimate is the mean of seeds 1 to 3 at
``SOLVE_BYTES`` = 16.

======================================  ======  ========
figure                                  frozen  age rule
======================================  ======  ========
throughput, workload (beats per cycle)  1.742   1.721
longest spare-write interval, workload  255     13
longest drain read wait, slice bench    518     10
throughput estimate, cycle model        1.747   1.738
======================================  ======  ========

The change is an ECO on the routed slice. The clock tree, the macros and the
power grid stay frozen, with at most 300 cells added or moved. Spare cells are
placed in the free room beside each arbiter after global placement, and the
new flip-flops join the nearest existing clock leaf and scan chain. The
changed slice must prove equivalent to the changed RTL and meet the same
targets, throughput included.

The ECO stage (``flow/rbe_slice/eco.tcl``, ``make eco``) finds the patch
itself, since no tool computes one. It synthesizes the patched RTL with the
frozen slice's script and simulates that netlist and the routed slice's own
on the same random values of their registers, ports and macro outputs, which
keep their names in both. An endpoint whose input computes something new is
mended by moving the loads of an old net onto a copy of the new logic that
makes it right, where one move mends endpoints and spoils none, and
otherwise by a copy of its whole cone. The new registers lean to 1 in most
patterns, so that states that need several of them at once, such as a drain
aged on both banks of a pair, come often. A move can fit the patterns and
still be wrong in a rare case, so the edited slice is simulated again on
other patterns, and where an endpoint differs the search runs again on the
edited slice, until three pattern sets in a row show no difference. The
result is then proved equal to the patched RTL by the equivalence check and
by sign-off, which is what decides it.

Verification
------------

A Python reference model takes the tables, descriptors and strip data and
gives the spare writes and completions that the testbench expects. A
cycle-level part of it estimates the throughput ahead of the RTL.
Two small Murphi models check the protocol of a slot's life and the slice's
fold and drain pipeline, and the model checking document describes them. The
self-checking top-level testbench tests each slice where it stands.

================  =============================================================
run               what it does
================  =============================================================
workload          64 stripes in flight at width 16, random completion order,
                  prints the throughput figure and gives the activity for
                  power
idle              no descriptors over a long window, for idle power
losses            every loss kind at several widths, with the P or Q strip
                  first, in reused slots, and the reference model's cases
crossing          crossing interleaved strips on both streams
stream_drain      one strip in order at one beat per cycle, and drains while
                  the same slice streams
backpressure      back-pressure on every output, spare ready held low across
                  a slice's last drain
core_reset        core reset alone in mid-traffic, old beats returning, an
                  access in the first cycle after the reset, and register
                  writes swept across the assertion and the release
reg_reset         register port reset alone in mid-traffic, with an access in
                  flight and one in the first cycle after the reset, and a
                  table access cut while it waits for the mapper
registers         register and table access during traffic, and while the
                  engine is disabled with a stripe waiting for admission
outcomes          status ``none`` and ``error``, failed drives in either order
random            random widths, losses, streams, beat order and back-pressure
completion_order  completions held back while stripes finish, then taken one
                  in 151 cycles, with ``none`` and ``error`` descriptors
                  among them, checked against finish order
throughput_w4     the rate at width 4 with two lost strips, outside the
                  sign-off bench (Throughput)
================  =============================================================

The design review table lists which of these cover each finding.

Sign-off judges each level alone. The targets that it does not measure are
checked by the project's own scripts on the routed design and on the whole
sign-off runs of both levels (``make own-checks``).

==================  =========================================================
check               what is judged
==================  =========================================================
utilization         the routed slice's band and the top's row density
                    (Floorplan)
SLVT share          SLVT cells over all standard cells of a level's final
                    netlist, with tap, fill and decap cells and the macros
                    left out, since they take no part in timing or leakage
idle power          idle against full-load standard-cell power (Idle power)
IR drop             the slice's and the top's worst drops added for each rail
flat timing         setup, hold, skew and insertion of the flat design (Clock
                    across the levels)
==================  =========================================================
