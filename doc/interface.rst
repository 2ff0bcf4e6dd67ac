Rebuild engine interface
========================

The rebuild engine takes rebuild descriptors, reads the surviving strips of
each stripe from the drives, folds them into P and Q syndromes, solves for one
or two lost strips and writes them to spare space. This page gives what is seen
at the ports of ``rbe_top`` and of the hardened slice ``rbe_slice``, and the
registers behind the register port. Sizes and timing are derived in the
specification (:doc:`specification`).

Conventions
-----------

Every core port is a valid/ready channel on the rising edge of ``core_clk``. A
transfer happens at an edge where both valid and ready are high. A source holds
valid and every field stable until the transfer, and may not lower valid before
it. A sink may raise or lower ready at any time. A 256-bit data word carries
byte ``k`` in bits ``[8k+7:8k]``.

Data layout
-----------

A strip is 32 beats of 32 bytes. A stripe has ``W`` strip positions, 4 to 16.
Positions ``0`` to ``W-3`` hold data strips ``D0`` to ``D(W-3)``, position
``W-2`` holds P and position ``W-1`` holds Q. Arithmetic is in GF(2^8) with the
polynomial 0x11D and generator ``g = 2``, byte by byte::

    P = D0 ^ D1 ^ ... ^ D(W-3)
    Q = g^0*D0 ^ g^1*D1 ^ ... ^ g^(W-3)*D(W-3)

The width ``W`` is the ``WIDTH`` register, the same for every stripe.

A stripe's drives and rows come from the permutation table, row
``stripe[7:0]``. Entry ``e`` of a row (``e`` = 0 to 15) gives the drive
``drive[7:0]`` and the row ``row[7:0]`` of strip position ``e``, and the strip
is read from that drive at strip address ``{stripe[31:8], row}``. Entries at
``W`` and above are not read.

Lost strips
~~~~~~~~~~~

A descriptor names one failed drive (``fail_count`` = 1, ``fail_a``) or two
(``fail_count`` = 2, ``fail_a`` and ``fail_b``). A strip position is lost when
its entry's drive equals one of the named drives. The lost positions are
ordered by position, not by which drive failed: the lower lost position is the
first lost strip and uses spare map 0, the higher one is the second and uses
spare map 1. A stripe with a single lost strip always uses spare map 0,
whichever failed drive held it.

For example, with drive 20 at position 2 and drive 10 at position 6, a
descriptor with ``fail_a`` = 10 and ``fail_b`` = 20 writes position 2 (drive
20's strip) to the location in spare map 0 and position 6 to the location in
spare map 1.

.. list-table:: Descriptor outcomes
   :header-rows: 1

   * - case
     - outcome
   * - ``fail_count`` is 0 or 3
     - completion with status ``error``, no read
   * - ``WIDTH`` outside 4 to 16
     - completion with status ``error``, no read
   * - no position lost
     - completion with status ``none``, no read
   * - more than two positions lost
     - completion with status ``error``, no read
   * - one or two positions lost
     - the stripe is admitted, read, rebuilt and written, then completes with
       status ``rebuilt``

A drive named in both ``fail_a`` and ``fail_b`` counts once.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, at least four ``core_clk`` cycles
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, at least four ``reg_clk`` cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - holds the synchronized resets released; 0 in functional use
   * - ``scan_in``
     - in
     - 20
     - chain inputs: bits 3:0 the top's own chains, bits ``4+4k+3:4+4k`` slice ``k``
   * - ``scan_out``
     - out
     - 20
     - chain outputs, numbered as ``scan_in``

Descriptors and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``desc_valid``
     - in
     - 1
     - descriptor offered
   * - ``desc_ready``
     - out
     - 1
     - descriptor queue can take it; low while ``CTRL.enable`` is 0
   * - ``desc_stripe``
     - in
     - 32
     - stripe number
   * - ``desc_fail_a``
     - in
     - 8
     - first failed drive
   * - ``desc_fail_b``
     - in
     - 8
     - second failed drive, read only when ``desc_fail_count`` is 2
   * - ``desc_fail_count``
     - in
     - 2
     - number of failed drives, 1 or 2
   * - ``cpl_valid``
     - out
     - 1
     - completion offered
   * - ``cpl_ready``
     - in
     - 1
     - completion taken
   * - ``cpl_stripe``
     - out
     - 32
     - stripe number of the descriptor
   * - ``cpl_status``
     - out
     - 2
     - 0 ``rebuilt``, 1 ``none``, 2 ``error``; 3 is not used

Every accepted descriptor gets exactly one completion. Completions leave in
the order in which stripes finish, so they need not follow descriptor order.
Only the completions of stripes that finish in the same cycle may leave in
either order. A stripe with status ``none`` or ``error`` finishes when it is
mapped, which is after its descriptor has been taken and after every
descriptor ahead of it has been mapped. A rebuilt stripe finishes when every
spare write of the stripe has been accepted at a spare port and the slice has
released its slot, so software that sees the completion can read the rebuilt
strips from spare space.

The slice's release is not seen at the ports. It follows the edge that accepts
the stripe's last spare write by at most two ``core_clk`` cycles, so
completions of rebuilt stripes whose last spare writes are accepted fewer than
two cycles apart may leave in either order. For example, stripes whose last
spare writes are accepted at edges 100 and 101 may complete in either order,
but a stripe whose last spare write is accepted at edge 102 completes after
the one of edge 100. In the same way, a rebuilt stripe whose last spare write
is accepted two or more cycles before a ``none`` or ``error`` descriptor is
taken completes before that descriptor.

Strip read requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rdreq_valid``
     - out
     - 1
     - request offered
   * - ``rdreq_ready``
     - in
     - 1
     - request taken
   * - ``rdreq_drive``
     - out
     - 8
     - drive to read
   * - ``rdreq_strip``
     - out
     - 32
     - strip address on the drive, ``{stripe[31:8], row}``
   * - ``rdreq_tag``
     - out
     - 10
     - ``{slice[1:0], slot[3:0], position[3:0]}``

One request is issued for every surviving position of an admitted stripe, in
ascending position order. Requests of different stripes follow the order of
admission.

Read data
~~~~~~~~~

Two streams, ``rdata0_`` and ``rdata1_``, with the same ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rdataN_valid``
     - in
     - 1
     - beat offered
   * - ``rdataN_ready``
     - out
     - 1
     - beat taken
   * - ``rdataN_tag``
     - in
     - 10
     - the request's tag
   * - ``rdataN_beat``
     - in
     - 5
     - beat number within the strip, 0 to 31
   * - ``rdataN_data``
     - in
     - 256
     - beat data

The drive side returns every beat of every request exactly once. Beats may
arrive in any order, on either stream, and beats of different strips may
interleave. A beat whose tag names a slot that is not busy in the cycle in
which the port accepts it is dropped and counted in ``DROPPED``, even if the
slot is admitted again before the beat would have reached its slice. This
happens only to beats of reads issued before a core reset. While no slot is
busy, ``rdataN_ready`` stays low until a beat is offered, and the beat is
taken at the third rising edge of ``core_clk`` at which its valid is high.

Spare writes
~~~~~~~~~~~~

Two streams, ``spare0_`` and ``spare1_``, with the same ports. ``spare0_``
carries the strips rebuilt in slices 0 and 2, ``spare1_`` those of slices 1 and
3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``spareN_valid``
     - out
     - 1
     - beat offered
   * - ``spareN_ready``
     - in
     - 1
     - beat taken
   * - ``spareN_drive``
     - out
     - 8
     - spare drive from the spare map
   * - ``spareN_strip``
     - out
     - 32
     - spare strip address, ``{stripe[31:8], spare row}``
   * - ``spareN_beat``
     - out
     - 5
     - beat number, 0 to 31
   * - ``spareN_data``
     - out
     - 256
     - rebuilt data

Each rebuilt strip is written as its 32 beats in beat order. With two lost
strips in a stripe the two strips' beats alternate by beat number (first lost
strip's beat ``j``, second's beat ``j``, then beat ``j+1``). Beats of different
slices on one stream interleave in any order.

Register port
~~~~~~~~~~~~~

All on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - access request, a level
   * - ``reg_ack``
     - out
     - 1
     - access done, a level
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

An access is a four-phase handshake. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` is high. It then lowers ``reg_req``, and the engine lowers
``reg_ack``. A new access starts only once ``reg_ack`` is low. Every access is
acknowledged, including one to an unused address.

A register access is acknowledged at most 12 ``reg_clk`` cycles after
``reg_req`` rises. The request and the acknowledge each pass a two-flop
synchronizer, the core takes two of its own cycles, and each clock's phase to
the other adds up to a cycle. The ``registers`` run of the bench measured at
most 5 cycles. A permutation table access also waits for the descriptor that
the mapper holds. The mapper maps it and issues its read requests at one a
cycle (at most 14, since a stripe is at most 16 strips wide and two are lost),
or offers its ``none`` or ``error`` completion until the tracker takes it, and
only then serves the table access. With slots free, ``rdreq_ready`` and
``cpl_ready`` high and no completion waiting, this takes at most 40 core
cycles, so the access is acknowledged within 20 ``reg_clk`` cycles, however
long the descriptor stream lasts. The ``registers`` run measured at most 7
during a steady descriptor stream. While ``rdreq_ready`` or ``cpl_ready`` is
low, or no slot is free, the access waits as long as the mapper's descriptor.
The exception is a stripe that waits for admission while ``CTRL.enable`` is 0,
which holds up the access only until the stripe is mapped. A ``none`` or
``error`` descriptor also stays in the mapper until the completions of the
stripes that finished before it have left, at most 8 ``core_clk`` cycles each
while ``cpl_ready`` is high, and the access waits with it. The tracker loads
a waiting completion into the ``cpl_`` register 5 cycles after the one before
it, 6 when it starts a new batch, and 2 more when a spare path lookup holds
the slot table's read port.

Registers and tables
--------------------

All registers are 32 bits wide and addressed by word. Reads have no side
effect, so any access can be repeated. Unused bits read 0, and unused
addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``enable``: the engine accepts descriptors and admits stripes.
       While ``enable`` is 0, queued descriptors wait unmapped, and a
       descriptor that the mapper holds completes if its status is ``none``
       or ``error`` and otherwise waits to be admitted.
   * - 0x001
     - ``WIDTH``
     - rw
     - 16
     - bits 4:0, the stripe width ``W``
   * - 0x002
     - ``STATUS``
     - ro
     - 0
     - bit 0 ``enable`` as in effect, bit 1 ``busy`` (a descriptor queued or
       being mapped, a slot busy, or a completion not yet taken), bits 14:8
       number of busy slots
   * - 0x003
     - ``DROPPED``
     - ro
     - 0
     - beats dropped for a free slot, wraps at 2^32
   * - 0x004
     - ``COMPLETED``
     - ro
     - 0
     - completions sent, wraps at 2^32
   * - 0x400 + r
     - spare map 0, row ``r``
     - rw
     - kept
     - bits 15:8 spare drive, bits 7:0 spare row of the first lost strip;
       bits 31:16 are stored and read back
   * - 0x500 + r
     - spare map 1, row ``r``
     - rw
     - kept
     - the same for the second lost strip
   * - 0x800 + 8r + w
     - permutation table, row ``r``, word ``w``
     - rw
     - kept
     - entry ``2w`` in bits 15:0 and entry ``2w+1`` in bits 31:16; an entry
       holds the drive in bits 15:8 and the row in bits 7:0

The register reset values are those of a core reset. The tables are SRAM and
keep their contents through every reset. They hold no defined value after
power-up, so software writes every row it uses.

``WIDTH`` must change only while ``STATUS.busy`` is 0. Software must not write a
table row that a queued or admitted stripe uses. If it does, the stripe reads
the row either before or after the write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two beats of one stripe row pair (same slot and beat number, different
       strips) back to back in one slice
     - both fold; the second sees the first's result through the forwarding
       select, in either order
   * - a drain read and a fold on the same bank in one cycle
     - the fold wins; the drain reads in a later cycle in which neither of its
       banks has a fold read or a write-back
   * - beats on both streams for one slice
     - one beat a cycle enters the slice. The stream that holds the slice
       keeps it while its next beat is for the same slice, then the other
       stream is served. With neither holding, stream 0 goes first.
   * - a table access and a mapper read of the permutation table
     - the mapper finishes the descriptor it holds (until the stripe is
       admitted and its reads are issued, or its completion is offered and
       has left after those of stripes that finished before it); a waiting
       register access then goes before the next descriptor and is carried
       out whole. While ``CTRL.enable`` is 0, the access also goes ahead of a
       mapped stripe that waits for admission, and the stripe keeps the row it
       has read.
   * - a table access and a spare path read of a spare map
     - the spare path's read goes first; the register access waits
   * - a write to ``CTRL`` and a descriptor in the same cycle
     - the descriptor sees the old value
   * - a write to ``WIDTH`` and a descriptor in the same cycle
     - the stripe is mapped and rebuilt with the new width
   * - a register access while the core domain is in reset
     - ``reg_ack`` stays low and the access waits; it is carried out once the
       core has left reset
   * - completions of several stripes in one cycle
     - sent one a cycle, in an order that is not specified
   * - stripes waiting for a slot
     - the next slice is chosen round robin among slices with a free slot,
       starting after the last slice chosen (slice 0 first after a core
       reset), and the stripe takes the lowest free slot there
   * - a solve command and beats for the same slice
     - the command takes one cycle of the slice's channel and goes first, so
       a stream with a beat for that slice waits a cycle. That beat then
       reaches its bank two cycles after the beat before the command, and
       waits one more cycle when that bank is being written back. A stream
       that feeds one slice in order therefore loses at most two cycles for
       each solve command.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The engine also synchronizes the assertion for every register
and clock-gate enable, so logic sees a reset only at a clock edge. Only the
valid and ready outputs of the core ports, and ``reg_ack``, fall at once when
their reset is asserted.

Core reset (``core_rst_n``)
  Every stripe in flight and every queued descriptor is dropped without a
  completion. No transfer completes at a core port at any edge that comes one
  ``core_clk`` period or more after ``core_rst_n`` falls, until the core domain
  has left reset, about three cycles after the release. At an edge less than a
  period after the fall, a transfer may still complete. The registers return
  to their reset values, so ``CTRL.enable`` is 0. The tables keep their
  contents. A register access in flight waits and is carried out after the
  reset. If that access is a write of ``CTRL``, its ``enable`` bit is ignored.
  A ``CTRL`` write whose ``reg_req`` rises from half a ``reg_clk`` period
  before the release of ``core_rst_n`` to four ``core_clk`` cycles after it may
  or may not enable the engine, and one that rises later does.

  The exception is an access whose acknowledge is already crossing to the
  register side when the reset comes. An access acknowledged within 3
  ``reg_clk`` cycles after ``core_rst_n`` falls may have been carried out
  before the reset, which then undoes a write of ``CTRL`` or ``WIDTH``. An
  access acknowledged later was carried out after the reset.

  Reads issued before the reset may still return. Software must let the drive
  side finish or abort them before it sets ``CTRL.enable`` again. Beats that
  still arrive for a slot that is not busy are dropped and counted.

Register port reset (``reg_rst_n``)
  The register side returns to idle and ``reg_ack`` falls within one
  ``reg_clk`` period. The core keeps
  running, and the tables and registers keep their contents. An access in
  flight when ``reg_rst_n`` is asserted is either carried out once or not at
  all. The first access after the release is served normally. A table
  access that the core has already taken up is still carried out, and a
  table access after the release waits for it as well.

Test
----

With ``test_mode`` at 1 the synchronized resets are held released, and scan
chains shift while ``scan_en`` is 1. Every clock gate, whether in the RTL or
added by synthesis, is open while ``scan_en`` is 1, so each shift edge reaches
every chain flop. Both clocks run at 10 ns in shift. Each
slice has four chains and the top four of its own. No chain mixes clocks: the
top's chains 0 to 2 hold its ``core_clk`` flip-flops and chain 3 holds those on
``reg_clk``. Every flip-flop is on a chain except the first two stages and
the port stage of each reset synchronizer, and the third stage of the slice's.
The third stages of the top's two reset synchronizers and the flops of the
register port's handshake synchronizers are on chains. A chain's flops are
SDFH cells, whose ``QN`` output inverts the data at each stage.

Slice ports
-----------

The slice ``rbe_slice`` is hardened and placed four times, ``u_slice0`` to
``u_slice3`` (north-west, north-east, south-west, south-east). Its ports are
registered inside the slice next to the pin, and the top registers its end of
each channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and raw reset; the slice has its own reset synchronizer
   * - ``wake``
     - in
     - 1
     - high in the cycle before each cycle in which ``beat_valid`` is high;
       it may also be high in other cycles
   * - ``beat_valid``
     - in
     - 1
     - a beat or command; no ready, see credits below
   * - ``beat_cmd``
     - in
     - 1
     - 0 for a beat, 1 for a solve command
   * - ``beat_slot``
     - in
     - 4
     - slot
   * - ``beat_num``
     - in
     - 5
     - beat number (beats only)
   * - ``beat_coef``
     - in
     - 8
     - Q coefficient of the beat's strip (beats only)
   * - ``beat_fold_p``, ``beat_fold_q``
     - in
     - 1
     - fold the beat into P, into Q (beats only)
   * - ``beat_data``
     - in
     - 256
     - beat data, or the command word
   * - ``beat_credit``
     - out
     - 1
     - one cycle high for each input FIFO entry freed
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1
     - drain channel handshake
   * - ``drain_slot``
     - out
     - 4
     - slot being drained
   * - ``drain_which``
     - out
     - 1
     - 0 for the first lost strip, 1 for the second
   * - ``drain_beat``
     - out
     - 5
     - beat number
   * - ``drain_last``
     - out
     - 1
     - the slot's last drain beat
   * - ``drain_data``
     - out
     - 256
     - rebuilt data
   * - ``done_valid``, ``done_ready``
     - out, in
     - 1
     - slot-done handshake
   * - ``done_slot``
     - out
     - 4
     - slot released by the slice
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the slice's four chains

The top holds eight credits for each slice after reset, spends one for each
beat or command sent, and gets one back for each ``beat_credit`` pulse. The
slice's input FIFO has eight entries, so it never overflows.

The solve command follows the last beat of its slot in the beat channel. Its
command word holds ``a0`` in bits 7:0, ``b0`` in 15:8, ``a1`` in 23:16, ``b1``
in 31:24 and, in bit 32, a 1 when the slot has two lost strips. The rest is 0.

Beat ``j`` of slot ``s`` folds into P in bank ``j[1]`` and into Q in bank
``2 + j[1]``, both at row ``{s, j[4:2], j[0]}``. A beat with ``beat_fold_p``
set XORs its data into the P row, and one with ``beat_fold_q`` set XORs
``beat_coef * data`` into the Q row.

.. list-table:: Fold flags and coefficients set by the top
   :header-rows: 1

   * - strip position
     - ``beat_fold_p``
     - ``beat_fold_q``
     - ``beat_coef``
   * - data ``i`` (``i < W-2``)
     - 1
     - 1
     - ``g^i``
   * - P (``W-2``)
     - 1
     - 0
     - 0
   * - Q (``W-1``)
     - 0
     - 1
     - 1

After the command the slice drains the slot: for each beat position ``j`` from
0 to 31 it reads the P and Q rows and sends ``a0*P ^ b0*Q`` (``drain_which`` = 0)
and, with two lost strips, ``a1*P ^ b1*Q`` (``drain_which`` = 1). It reports the
slot on the done channel once the slot's last drain beat has been accepted.

.. list-table:: Solve coefficients, with ``x < y`` the lost data positions
   :header-rows: 1

   * - lost
     - ``a0``
     - ``b0``
     - ``a1``
     - ``b1``
   * - data ``x``
     - 1
     - 0
     - \-
     - \-
   * - P
     - 1
     - 0
     - \-
     - \-
   * - Q
     - 0
     - 1
     - \-
     - \-
   * - data ``x`` and data ``y``
     - ``g^y/(g^x^g^y)``
     - ``1/(g^x^g^y)``
     - ``g^x/(g^x^g^y)``
     - ``1/(g^x^g^y)``
   * - data ``x`` and P
     - 0
     - ``g^-x``
     - 1
     - ``g^-x``
   * - data ``x`` and Q
     - 1
     - 0
     - ``g^x``
     - 1
   * - P and Q
     - 1
     - 0
     - 0
     - 1

Drain age rule
--------------

Two revisions of the slice are delivered. The frozen design gives a fold
priority over a drain read on a bank in every cycle. The ECO revision adds the
age rule of the specification (Drain age rule): a drain read that has lost
eight cycles running wins over the fold at the FIFO head. The rule changes
only when a slice's drain reads and folds take their banks. Every port, every
field, the data of each spare write, and the order rules above are the same
in both revisions. What changes at the ports is timing: when drain beats and
spare writes leave, and when beat credits come back.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - requests
     - frozen revision
     - ECO revision
   * - a drain read and a fold on the same bank pair in one cycle
     - the fold wins
     - the fold wins, unless the drain has lost eight cycles running. The fold
       then waits until the drain has been granted.
   * - wait of a drain read in the slice
     - no bound. A fold read or write-back on its banks in every cycle holds
       it off, as a slice that takes one beat per cycle in order does.
     - at most 10 cycles
   * - drain beats of a slot with ``drain_ready`` held high
     - no bound
     - at most 12 cycles apart with one lost strip, and a beat position's
       two beats at most 15 cycles after the previous position's with two
   * - folds of a slice fed in order at one beat per cycle
     - never wait for a drain
     - wait up to three cycles for each drain read that wins over them

The bound of 10 cycles comes from the counter. A drain read loses eight
cycles, and the bank then refuses folds. A fold granted before that still
writes back, in one of the next two cycles at most, and the drain is granted
in the first cycle without a write-back. It is granted in the eleventh cycle
of its request at the latest. The folds of its bank pair wait from the eighth
loss until that grant, which is at most three cycles. A slot with one lost
strip asks for its next read two cycles after each read (one output, two
cycles of the solve stage at ``SOLVE_BYTES`` = 16), so its drain beats leave at
most 2 + 10 = 12 cycles apart. With two lost strips the next read is asked
four cycles after a read, or five when the result queue is still full, which
gives 15.

At the top these bounds reach the spare-write streams through the spare
path, which adds a fixed latency and the sharing of a stream by two slices.
The specification (Drain age rule) gives the measured intervals of both
revisions.

The slice bench holds each revision to its rule cycle by cycle, and it relies
on this timing at the slice ports, which is the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - a beat or command sent with ``beat_valid`` in cycle ``c`` reaches the
       FIFO head, if the FIFO is empty
     - ``c + 2``
   * - an entry leaves the FIFO in cycle ``k``, and its ``beat_credit``
       pulse comes
     - ``k + 1``
   * - a command leaves the FIFO in cycle ``k`` while no drain runs, and the
       drain asks for its first read
     - ``k + 5``
   * - a read of a slot with one lost strip is granted in cycle ``g``, and
       the drain asks for the next one
     - ``g + 2``
   * - a read is granted in cycle ``g``, and its first drain beat is offered
       with ``drain_ready`` held high
     - ``g + 7``
