Aldeyjarfoss-RTU specification
==============================

Aldeyjarfoss-RTU is the instance ray-transform unit of a ray-tracing core. When
traversal reaches an instance leaf, it hands us a ray slot and the instance's 3x4
world-to-object matrix. We read the ray and its error terms from a ray-state bank,
transform origin and direction into object space in FP32, bound the error of each new
coordinate in FP16 rounded upward, and pass the result to the box and triangle test
unit. That unit widens its bounds by the error terms, so no hit is lost at a seam
between instances. For a nested instance the result is also written back to the slot,
so that the next level starts from it.

The block runs at 1.1 GHz in ASAP7 (909 ps at SS, 0.63 V, 100 C) and takes one
hand-off per cycle. It is built as eight hardened tiles and a top that holds the spine
logic and four SRAM banks.

This document is the plan that the RTL, the testbench and the layout follow. The
arithmetic is in :doc:`arithmetic`, everything visible at the ports in
:doc:`interface`, the floorplan and power grid in :doc:`floorplan`, and the review
of the plan in :doc:`design_review`.

Units
-----

====================================  ===================================================
module                                job
====================================  ===================================================
``rtu_top``                           ports, clocking, reset distribution, instances
``rtu_intake``                        hand-off and dispatch skid buffers, slot ordering
``rtu_bank_arbiter``                  scoreboard, bank choice, write buffers, read data
``rtu_bank_ram``                      wrapper of one ``fakeram7_64x256`` with the BIST mux
``rtu_operand``                       operand register after the bank mux, job dealing
``rtu_tile`` (8 copies)               FP32 dot product and FP16 error bound, one per cycle
``rtu_merge``                         merge register, output stage, advance, write-back
``rtu_apb_regs``                      APB registers, counters read as snapshots
``rtu_mbist``                         March C- engine for the four banks
``rtu_clock_gate``                    wrapper of the ASAP7 integrated clock gate
``rtu_sync``, ``rtu_reset_sync``      two-flop synchronizer, reset synchronizer
====================================  ===================================================

The instance names are fixed: ``u_tile_0`` to ``u_tile_3`` form the south row from
west to east, ``u_tile_4`` to ``u_tile_7`` the north row, and ``u_bank_0`` to
``u_bank_3`` each hold one macro as ``u_ram``. ``MULTIPLIERS_PER_TILE`` in ``rtu_pkg``
sets the tile's multipliers. Only 3 is built (see Sizing).

Data flow and pipeline
----------------------

Slot ``s`` lives in bank ``s[1:0]`` at word ``s[7:2]``, so consecutive slots fall in
different banks. A bank word holds the ray in bits 0 to 191 as ``dsp_ray`` does, and
the four error terms in bits 192 to 255 as ``bt_err`` does.

The table counts clock edges from the one at which a hand-off transfers.

=====  ==============================================================  ============
edge   stage                                                           place
=====  ==============================================================  ============
0      hand-off captured in the intake                                 spine, west
1      scoreboard checked, bank chosen, address captured by the macro  spine
2      read word in the operand register, matrix beside it             spine centre
3      operands in the tile input registers                            tile
4-5    three FP32 products                                             tile
4-6    error products ``B_j``; ``M`` at edge 6                         tile
6-7    ``s1`` and ``s2``; ``T1`` and the first error sums              tile
8-9    ``r``; error partial sum ``P``                                  tile
10-11  ``E`` from ``P`` and ``|r|``; tile output register              tile
12     tile results in the merge register                              spine, east
13     output register drives ``bt_valid``                             spine, east
=====  ==============================================================  ============

The earliest output transfer is at edge 14, so the latency without contention is 14
cycles, four fewer than the specification's limit of 18.

Every tile receives the whole operand bundle: matrix (384 bits), origin and
direction (192), error terms (64), a 3-bit coordinate index and a valid bit. A
transform needs six coordinates and there are eight tiles, so the operand stage deals
the six jobs round-robin: job ``c`` of transform ``n`` goes to tile ``(6n + c) mod 8``.
Each tile is busy three cycles in four. The slot, the level and the first tile of the
transform (``6n mod 8``) travel beside the tiles in a delay line in the spine, and the
merge uses that index to rotate the eight tile results into coordinate order.

The spine's wide registers (intake and skid entries, write buffers, operand register,
delay line, merge register and output buffer) sit behind clock gates too, each enabled
by the valid bit or write of its entry.

Every tile input is registered at its port and every tile output leaves from a
register. The tile's reset is registered too, so a tile takes its first job one edge
after the spine does. The spine never sends one earlier.

The tile forms ``E`` as ``up16(P + 2^-24 |r|)`` without rounding ``T2`` first. This
equals ``P (+) T2`` bit for bit. ``2^-24 |r|`` is at most ``2^-22 M``, below ``P``,
so its binary16 step is no coarser than ``P``'s. ``P + T2`` is then the least multiple
of that step at or above ``P + 2^-24 |r|``, and every binary16 value from there up is a
multiple of it too, so both sums round up to the same value. The tile bench confirms
it on every vector. Inside the tile, each stage's registers sit behind a clock gate enabled by
the valid bit of the job that enters the stage, so an idle input cycle never holds an
older job further down the tile. The tile's results follow the same rule at its ports:
``res_value`` and ``res_error`` read zero from a tile reset to the first result, and
after that change only at an edge after which ``res_valid`` is high. While
``res_valid`` is low they hold the last result, so the result wires to the merge stay
quiet between jobs. The tile bench checks this in every cycle.

Flow control
------------

Back-pressure comes from one global advance signal. Every stage after the bank read,
in the spine and in the tiles, moves when the advance is high and holds when it is low.
The merge register at the east end moves on it too.

The advance is computed at the east end of the spine (A1) from the free space in the
output stage, never from ``bt_ready``. The output stage is the output register, which
drives ``bt_`` straight from its flops, and a three-entry buffer behind it, so it holds
four results. A1 is registered once more at each consumer: the tiles' port registers
and a second register in the merge both make A2, and every stage acts on the same A2 in
the same cycle.

A1 decided at one edge lets the stages move at the second edge after it, so the
results that can still reach the output stage are those of the moves already decided
by A2 and A1, plus one move for the new A1. Each move pushes the merge register's
result into the output stage and shifts the next result up. A1 rises for the next
cycle only if the results now in the output stage, plus the valid results among the
first ``1 + A2 + A1`` of the merge register, the tiles' output registers and the stage
before them, are at most four. No transfer on ``bt_`` is counted on.

A result therefore always reaches the output stage, and ``bt_valid`` rises without
waiting for ``bt_ready``, which a receiver may hold low until it sees ``bt_valid``.
With ``bt_ready`` high the output register empties at every edge and the buffer stays
empty, so at most one result sits in the output stage and three are in flight, and
the advance never falls. ``bt_ready`` acts combinationally only on the output
register's load, the buffer's read pointer and its count.

A bank read is issued only while A1 is high, because A1 in one cycle is A2 in the
next. The macro shows the word for one cycle only, so the operand register, behind the
bank multiplexer, takes it at the next edge together with the matrix, which is still in
the hand-off's intake entry. A2 is high at that edge, so the operand register's
previous job moves into the tiles at the same time and the register is always free.

Slot ordering
-------------

Requests to one slot take effect in the order in which they were accepted at the
ports. In one cycle, a hand-off counts before a dispatch, so it reads the old ray.
Hand-offs are transformed and leave in the order of acceptance.

Hand-offs wait in a two-entry intake and dispatches in a two-entry skid, and each
leaves in order from its head. An entry notes, when it is accepted, which entries of the
other kind for its slot are already waiting. A dispatch accepted in the same cycle as a
hand-off to its slot notes that hand-off, and the hand-off does not note the dispatch.

A slot is busy from the edge at which a write to it is committed until the edge after
the macro takes that write. A write is committed when a dispatch leaves its skid or a
hand-off with nonzero level issues its read. The scoreboard keeps a bit per slot, set
at the edge after the commit and cleared at the edge after the write, and the heads
compare their slot with the commits of the last edge to cover the edge in between.

A hand-off issues only while its slot is not busy and no older dispatch to its slot is
in the skid. A dispatch leaves its skid only while its slot is not busy, no older
hand-off to its slot is in the intake, and its bank's write buffer has room. A slot
therefore never has two pending writes, and a read never needs data from a write
buffer.

A hand-off that waits for a write to its slot issues its read at the second edge after
the macro takes the write. For example, a hand-off accepted one cycle after a nested
hand-off to its slot issues 15 cycles after it and has a latency of 28 cycles, and one
accepted one cycle after a dispatch to its slot has a latency of 16 cycles.

Banks and write buffers
-----------------------

Each bank takes one access per cycle, and the read of the intake's head has priority.
Writes wait in a two-entry buffer per bank and are written in a cycle in which the head
does not read that bank. A write takes the bank ahead of the read when its buffer is
full, or when its oldest entry has waited four cycles: an entry that arrived at edge
``e`` and lost the bank at edges ``e + 1`` to ``e + 4`` is written at edge ``e + 5``.
The read then waits one cycle, and the age rule bounds the wait of a write even when
another slot of its bank is read in every cycle. Both conditions are taken from the
buffer's state after the previous edge.

A nested result enters its bank's buffer at the edge where it leaves the merge
register. A full buffer always writes, so a write-back always finds room. A dispatch
enters only if the buffer is empty, or holds one entry and no write-back arrives for the
bank in the same cycle. When both arrive together, the write-back takes the first free
position. A dispatch writes its ray with four zero error terms.

Clocks and resets
-----------------

``clk`` (909 ps) and ``pclk`` (10 ns) are asynchronous. Control crosses between them
through ``rtu_sync`` and request and acknowledge handshakes, and multi-bit values cross
only while held stable under a synchronized flag. Event counters run on ``clk`` and are
read over APB as a snapshot.

Every register resets synchronously from its domain's synchronized reset, because the
ASAP7 scan flops have no asynchronous reset. ``rst_n`` and ``presetn`` are asserted
asynchronously and released through ``rtu_reset_sync``. Valid bits and stage control
run on the ungated clock, and every clock gate's enable is forced on while the
synchronized reset is asserted.

What each reset alone does is stated in :doc:`interface`. In short, a core reset empties
the pipeline, the intake, the write buffers and the output buffer, clears the
scoreboard, ends a running BIST as aborted, and keeps ``lh_ready``, ``dsp_ready`` and
``bt_valid`` low. It lasts until the APB half of every handshake has been seen cleared.
An APB reset returns the registers to their defaults and leaves traffic running.

Modes and test
--------------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are 1 and
both clocks run at 10 ns. Full scan replaces every flop but the synchronizers' with a
scan flop after the floorplan, and the chains are stitched by placement. No chain mixes
``clk`` and ``pclk`` registers, so no lockup latch is needed. Each tile brings four
chains to ports on its spine edge, and the top carries each of them on through a segment
of its own ``clk`` flops. The top adds three ``clk`` chains and one ``pclk`` chain, so
``scan_in`` and ``scan_out`` have 36 bits, and the 35 ``clk`` chains are of equal length
within one flop (integration notes, Scan chains). Clock gates take ``scan_en`` on
their test enable.

Memory BIST writes and checks March C- with solid and checkerboard words in every bank.
It is started and read over APB. A start first closes ``lh_ready`` and ``dsp_ready``,
then waits until the intake, pipeline, output buffer and write buffers are empty and
the scoreboard is clear, with a readable draining status, and only then takes the
banks. Bank contents are lost.

Sizing
------

The tile was sized at its first synthesis with three multipliers: 17,805 cells and
2,173 flops before scan and repair (see the runs table). Two multipliers give fewer
cells than three, so with three already below the estimate of 26,000 cells, two are
further from it, and the plan keeps three. The two-multiplier variant is therefore not
built, and ``MULTIPLIERS_PER_TILE`` takes only the value 3. The planned size is
corrected to the measured counts rather than padded.

Four multipliers would bring the tile nearer the estimate, and they are not used either.
A coordinate is a dot product of three matrix entries with three ray components, plus a
translation that is added and not multiplied, so three multipliers already form one
coordinate a cycle. The hand-off port admits one transform a cycle, and its six
coordinates keep the eight tiles busy three cycles in four. A fourth multiplier would
have no product to form in any cycle, so it would only be logic added to reach a size,
which is the padding that the sizing rule excludes.

The top was planned at 14,000 cells of its own. Its logic and flip-flops come to about
20,400 cells (13,664 gates, 6,664 flip-flops and 30 lock-up latches), and the layout
adds the operand broadcast's 3,242 repeaters, 3,780 more repair buffers, 3,157 hold
buffers, 49 port buffers and a clock tree of 562 cells. Release 1.2 measures 31,148
cells of the top's own (``make census``, run 23), and the plan takes that
figure as the top's size. Release 1.1 had 64,218, most of them repair buffers that the
layout tool's crosstalk repair had put on the broadcast.

RTL freeze
----------

The RTL is frozen at commit ``e33213e``, the last change to ``rtl/``. The first sign-off
runs of both levels (runs 10 and 12) called for no RTL change, and the open items of the
top are in its layout. From here on a change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test. The reason is written in the commit message
and in a record under ``runs/``.

Release 1.3 leaves ``rtl/``, the model and the bench as they were and changes the error
lane by the patches in ``eco/``, which the build applies to a copy (the arithmetic
document, Error bound, and the integration notes, Release 1.3). A further change takes
the same form: a patch with its reason, and a record under ``runs/``. Release 1.3.1
applies ``eco/crossings_rtl.patch`` and ``eco/crossings_bench.patch`` after them, for the
crossings of the APB registers (the integration notes, Release 1.3.1), and releases 1.3.2
and 1.4.1 apply ``eco/phase_rtl.patch`` and ``eco/phase_bench.patch`` after those, for the
BIST phase in ``STATUS`` at a core reset (the integration notes, Release 1.3.2).
