Interface
=========

This part of the specification gives everything that can be seen at the ports of
``rtu_top``: the ports, the transfer rules, the outcome wherever requests meet on one
slot, bank or resource, the resets, and the registers. The testbench is written from it.

Ports
-----

=================  ====  =====  =====  ================================================
port               dir   width  clock  meaning
=================  ====  =====  =====  ================================================
``clk``            in    1             core clock, 909 ps
``rst_n``          in    1             core reset, active low, asynchronous assertion
``pclk``           in    1             APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in    1             APB reset, active low, asynchronous assertion
``lh_valid``       in    1      clk    leaf hand-off valid
``lh_ready``       out   1      clk    leaf hand-off ready
``lh_slot``        in    8      clk    ray slot
``lh_level``       in    2      clk    instance levels still below this one
``lh_matrix``      in    384    clk    world-to-object matrix, element (i, j) at 32(4i+j)
``dsp_valid``      in    1      clk    ray dispatch valid
``dsp_ready``      out   1      clk    ray dispatch ready
``dsp_slot``       in    8      clk    ray slot
``dsp_ray``        in    192    clk    origin x, y, z at 0, 32, 64; direction at 96, 128, 160
``bt_valid``       out   1      clk    output valid
``bt_ready``       in    1      clk    output ready
``bt_slot``        out   8      clk    ray slot of the hand-off
``bt_ray``         out   192    clk    transformed ray, laid out as ``dsp_ray``
``bt_err``         out   64     clk    FP16 error terms: origin x, y, z at 0, 16, 32; direction at 48
``apb_psel``       in    1      pclk   APB select
``apb_penable``    in    1      pclk   APB enable
``apb_pwrite``     in    1      pclk   APB write
``apb_paddr``      in    12     pclk   byte address; bits 1:0 are ignored
``apb_pwdata``     in    32     pclk   write data
``apb_prdata``     out   32     pclk   read data
``apb_pready``     out   1      pclk   APB ready
``apb_pslverr``    out   1      pclk   APB error
``scan_en``        in    1             scan shift enable, 0 in functional mode
``test_mode``      in    1             test mode, 0 in functional mode
``scan_in``        in    36            scan chain inputs
``scan_out``       out   36            scan chain outputs
=================  ====  =====  =====  ================================================

Transfers
---------

Each link is valid/ready. A transfer happens at a rising edge of ``clk`` at which valid
and ready are both high. Valid never waits for ready, and once valid is high the
payload holds until the transfer. The unit keeps these rules on ``bt_``. It never
makes ``lh_ready`` or ``dsp_ready`` depend on the same cycle's valid, and it accepts
any valid/ready behaviour of its neighbours, including a receiver that raises
``bt_ready`` only after it sees ``bt_valid``.

A hand-off asks for the transform of the ray in ``lh_slot`` by ``lh_matrix``. The unit
later presents exactly one output for it on ``bt_``, with the same slot, the
transformed ray and its error terms as :doc:`arithmetic` defines them. Outputs leave in
the order in which their hand-offs were accepted. When ``lh_level`` is nonzero the
output (ray and error terms) is also written back to the slot. The level has no other
effect.

A dispatch writes ``dsp_ray`` to the slot with four zero error terms.

Without contention the latency from a hand-off transfer to its output transfer is 14
cycles, and the unit accepts one hand-off per cycle for as long as ``bt_ready`` stays
high, no two requests in flight meet on one slot, and no buffered write takes a read's
cycle (see Meetings on one bank). Hand-offs that walk the slots in order never lose a
cycle to a write, because each bank is then read in one cycle of four.

Meetings on one slot
--------------------

Each slot behaves as one register that requests update in the order in which they were
accepted. In one cycle, a hand-off counts before a dispatch. A nested hand-off updates
the slot at the point where it was accepted. The outcomes follow from that rule:

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
hand-off and dispatch to one slot in the same cycle    the hand-off reads the old ray, then the
                                                       dispatch writes
dispatch, then a hand-off to its slot one or more      the hand-off reads the dispatched ray with
cycles later                                           zero error terms
nested hand-off, then a hand-off to its slot           the second reads the first's result
nested hand-off, then a dispatch to its slot           the slot ends with the dispatched ray
level-0 hand-off, then a dispatch to its slot          the hand-off reads the old ray
two dispatches to one slot                             the later one wins
=====================================================  ==========================================

Meetings cost only time. A hand-off waits in the intake until the write of an older
request to its slot is in the bank (about 15 cycles after a nested hand-off), and all
hand-offs behind it wait too. A dispatch waits in its skid behind an older hand-off to
its slot. While they wait, ``lh_ready`` or ``dsp_ready`` may fall.

Meetings on one bank
--------------------

Reads of the four banks, dispatch writes and write-backs share one access per bank per
cycle. Writes wait in a two-entry buffer per bank. A write goes ahead of a read when its
buffer is full or its oldest entry has waited four cycles, and the read then waits one
cycle. No order between requests to different slots can be seen at the ports, except
that outputs keep the hand-off order.

Resets
------

No port accepts a transfer while the logic behind it is in reset. ``lh_ready`` and
``dsp_ready`` are low while the core is in reset, and ``apb_pready`` answers no access
while the APB side is in reset. The ports are registers, so they close only at the first
edge of a reset, and a transfer at that edge is still made. The table gives its outcome.

======================  =============================================================
event                   effect
======================  =============================================================
``rst_n`` low (core     Requests in the intake, skids, pipeline, write buffers and
reset alone)            output buffer are dropped, and the scoreboard is cleared.
                        ``lh_ready``, ``dsp_ready`` and ``bt_valid`` are low from the
                        first ``clk`` edge of the reset. A hand-off or dispatch that
                        transfers at that edge is dropped with the work in flight,
                        and an output that transfers there has left the unit. A
                        running BIST ends as aborted. Event counters clear. Slot
                        contents are undefined until each slot is dispatched again.
                        The core stays in reset after ``rst_n`` rises until the APB
                        side has seen the reset and dropped its requests, so a start
                        that was in flight is never carried out later. ``lh_ready``
                        and ``dsp_ready`` rise one ``clk`` edge after the core leaves
                        reset. The first transfer can be at the later of the fifth
                        ``clk`` edge after the first ``pclk`` edge at which
                        ``STATUS`` shows ``CORE_RESET`` and the fifth ``clk`` edge
                        after ``rst_n`` rises. A reset that begins while ``STATUS``
                        still shows ``CORE_RESET`` for the one before is confirmed
                        only after ``CORE_RESET`` has read 0 at two ``pclk`` edges.
                        ``CORE_RESET`` reads 1 again from the sixth ``pclk`` edge
                        after the core left the one before, the ``clk`` edge before
                        ``lh_ready`` rose or would have risen, and the first transfer
                        counts from that edge as above, so ``lh_ready`` rises again
                        about 60 ns after it rose (``pclk`` at 10 ns). While
                        ``presetn`` holds the APB side in reset, the core does not
                        wait for it, and the first transfer can be at the sixth
                        ``clk`` edge after ``rst_n`` rises. ``bt_ray`` and ``bt_err``
                        read zero from the end of the reset until the first output.
``presetn`` low (APB    Registers return to their defaults. An access whose
reset alone)            ``apb_pready`` is high at the first ``pclk`` edge of the
                        reset completes there, and its write took effect before the
                        reset. Any other access in progress is dropped. Traffic
                        continues. A BIST that is running goes on to its end,
                        keeping the ports closed until then, but its result is not
                        reported. ``BIST_IDLE`` reads 1, and a start is accepted,
                        from the third ``pclk`` edge after such a run ends.
======================  =============================================================

The registers section gives the exact register behaviour around each reset.


Registers
---------

The registers sit behind the APB slave in the ``pclk`` domain. ``apb_paddr`` bits
11:2 select a 32-bit register, and bits 1:0 are ignored. Every access takes exactly one
wait state: ``apb_pready`` rises for the second cycle of the access phase, together with
``apb_prdata`` and ``apb_pslverr``. A write takes effect at the ``pclk`` edge that ends
the first cycle of the access phase, and its ``apb_pslverr`` says whether it did. A read
returns the register as it stands at that same edge.

=======  ==============  ================  ===========  ======================================
address  name            access            reset value  contents
=======  ==============  ================  ===========  ======================================
0x000    ``ID``          read only         0x52545501   fixed identification
0x004    ``CONTROL``     write, reads 0    0x00000000   BIST start and snapshot request
0x008    ``STATUS``      read only         0x00000002   core reset, BIST and snapshot status
0x010    ``HANDOFFS``    read only         0x00000000   snapshot of the hand-off counter
0x014    ``DISPATCHES``  read only         0x00000000   snapshot of the dispatch counter
0x018    ``OUTPUTS``     read only         0x00000000   snapshot of the output counter
0x01C    ``WRITEBACKS``  read only         0x00000000   snapshot of the write-back counter
0x020    ``STALLS``      read only         0x00000000   snapshot of the stall counter
=======  ==============  ================  ===========  ======================================

The reset value of ``STATUS`` is what it reads once both sides are out of reset with the
core idle.

ID (0x000)
~~~~~~~~~~

=====  ======  ==========  ========================================
bits   field   reset       meaning
=====  ======  ==========  ========================================
31:0   ``ID``  0x52545501  "RTU" in ASCII and version 1
=====  ======  ==========  ========================================

CONTROL (0x004)
~~~~~~~~~~~~~~~

=====  ==============  =====  ===================================================
bits   field           reset  meaning
=====  ==============  =====  ===================================================
0      ``BIST_START``  0      writing 1 starts a memory BIST run
1      ``SNAPSHOT``    0      writing 1 copies the five event counters
31:2   reserved        0      ignored on write
=====  ==============  =====  ===================================================

A read of ``CONTROL`` returns zero. Writing 0 to a bit does nothing. A write that sets
both bits asks for both actions, and it is refused as a whole if either is refused.

STATUS (0x008)
~~~~~~~~~~~~~~

=====  ==================  =====  ==============================================================
bits   field               reset  meaning
=====  ==================  =====  ==============================================================
0      ``CORE_RESET``      0      the core is in reset, as the APB side sees it
1      ``BIST_IDLE``       1      no BIST run is under way or pending
2      ``BIST_DRAINING``   0      the core has closed ``lh_ready`` and ``dsp_ready`` for a run
                                  and waits for the work in flight to finish
3      ``BIST_RUNNING``    0      a run has the banks
4      ``BIST_DONE``       0      the last run started over APB has finished, and
                                  ``BIST_FAIL`` is its result
5      ``BIST_ABORTED``    0      the last run started over APB was ended by a core reset
6      ``SNAPSHOT_BUSY``   0      a snapshot request is in flight
7      ``SNAPSHOT_VALID``  0      the counter registers hold a complete snapshot
11:8   ``BIST_FAIL``       0      bit 8+b is 1 when bank b returned a wrong word, and all
                                  four are 0 unless ``BIST_DONE`` is 1
31:12  reserved            0      reads 0
=====  ==================  =====  ==============================================================

``BIST_DRAINING`` and ``BIST_RUNNING`` show the core as it is, also during a run that
goes on after an APB reset, and never read 1 together. The core's two phase flags cross
to ``pclk`` as a Gray code, so a run passes from draining to running to its end with only
one of them changing at a time and ``BIST_IDLE`` stays 0 throughout. A core reset clears
both flags at the ``clk`` edge at which the APB side's notice of the reset rises; where a
synchronizer takes the flags' fall one ``pclk`` edge before the notice, ``STATUS`` shows
the phase of the edge before at that edge. So ``STATUS`` shows only phases that the core
was in, in their order: once a run has shown ``BIST_RUNNING``, ``BIST_DRAINING`` stays 0
until the run has ended, however it ends; ``BIST_IDLE`` reads 1 in a run only together
with ``CORE_RESET``; and no phase is shown while ``CORE_RESET`` reads 1. ``BIST_DONE`` and
``BIST_ABORTED`` describe only a run that was started over APB since the last APB reset,
and they stay until the next accepted start.
A bank passes when ``BIST_DONE`` is 1 and its ``BIST_FAIL`` bit is 0.

Counters (0x010 to 0x020)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ==================================================================
address  name            counts
=======  ==============  ==================================================================
0x010    ``HANDOFFS``    transfers on ``lh_``
0x014    ``DISPATCHES``  transfers on ``dsp_``
0x018    ``OUTPUTS``     transfers on ``bt_``
0x01C    ``WRITEBACKS``  results of nested hand-offs written back to a bank
0x020    ``STALLS``      ``clk`` cycles in which the stages after the bank read hold
                         (A2 low, the specification's Flow control). It stays 0 while
                         ``bt_ready`` stays high, and otherwise its count is not fixed
                         at the ports.
=======  ==============  ==================================================================

Each register is 32 bits wide (bits 31:0), resets to 0 and holds the value of its counter
at the last complete snapshot.

Error responses
~~~~~~~~~~~~~~~

An access answered with ``apb_pslverr`` has no effect, and a read returns zero with it.

======================================================  ======================================
access                                                  answered with ``apb_pslverr``
======================================================  ======================================
read or write of an address not in the map              always
write to ``ID``, ``STATUS`` or a counter register       always
read of a counter register                              while ``SNAPSHOT_VALID`` is 0
write to ``CONTROL`` with ``BIST_START`` = 1            while ``CORE_RESET`` is 1 or
                                                        ``BIST_IDLE`` is 0
write to ``CONTROL`` with ``SNAPSHOT`` = 1              while ``CORE_RESET`` is 1 or
                                                        ``SNAPSHOT_BUSY`` is 1
======================================================  ======================================

The conditions are those that ``STATUS`` would read at the edge where the write takes
effect. Every other access succeeds.

Memory BIST
~~~~~~~~~~~

A start runs March C- over all four banks, first with a solid background (a 0 is a word
of zeros) and then with a checkerboard (a 0 is 0x5555...55 at even word addresses and
0xAAAA...AA at odd ones). Each background takes the six elements up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0) and up (r0) over the 64 words, one access per
``clk`` cycle in all four banks at once. A bank fails when any of its reads returns a
word that differs from the expected one in any bit.

After an accepted start, ``STATUS`` goes through these states:

==========================  ==================================================================
``STATUS`` reads            meaning
==========================  ==================================================================
``BIST_IDLE`` = 0           the start is on its way to the core, which takes it at the third
                            ``clk`` edge after the write takes effect
``BIST_DRAINING`` = 1       ``lh_ready`` and ``dsp_ready`` are closed. Work that was accepted
                            completes normally, outputs leave on ``bt_`` and write-backs
                            reach the banks
``BIST_RUNNING`` = 1        the banks are the BIST's, for 1,282 ``clk`` cycles
``BIST_DONE`` = 1           the ports are open again and ``BIST_FAIL`` holds the result
==========================  ==================================================================

The core takes the banks only after it has been idle for two cycles in a row, at least
four cycles after it closed the ports. From idle, ``lh_ready`` and ``dsp_ready`` are low
at 1,287 consecutive ``clk`` edges (1.17 us at 909 ps), the first of them the sixth
``clk`` edge after the ``pclk`` edge at which the write takes effect. The run ends at the
``clk`` edge before ``lh_ready`` rises. ``STATUS`` shows neither ``BIST_RUNNING`` nor ``BIST_DONE`` at
the sixth ``pclk`` edge after that, and shows ``BIST_DONE`` from the seventh. While
``bt_ready`` stays low the run waits in ``BIST_DRAINING``. Bank contents are lost, so
every slot must be dispatched again before a hand-off reads it.

A start is accepted only while ``BIST_IDLE`` is 1 and ``CORE_RESET`` is 0, so a start
during a run, or while an earlier start is on its way, is refused with ``apb_pslverr``.
A start during traffic is accepted and drains the core as above.

Counter snapshots
~~~~~~~~~~~~~~~~~

The event counters run on ``clk`` and count from the moment the core last left reset.
They wrap at 2^32. The APB side sees them only as a snapshot:

1. Write ``CONTROL`` with ``SNAPSHOT`` = 1. ``SNAPSHOT_BUSY`` rises and
   ``SNAPSHOT_VALID`` falls.
2. The request crosses to ``clk``, where all five counters are copied at one edge into a
   held register, and an acknowledge crosses back. The APB side then copies the held
   values, which stay still until the next request.
3. ``SNAPSHOT_BUSY`` falls and ``SNAPSHOT_VALID`` rises together. ``STATUS`` shows them
   from the seventh ``pclk`` edge after the edge at which the write takes effect. The
   counter registers can then be read in any order.

A snapshot holds every event up to one ``clk`` edge between the write and the rise of
``SNAPSHOT_VALID``. That edge comes within six ``clk`` cycles of the edge at which the
write takes effect, because the request is taken at the third ``clk`` edge after it, as
a start is. Each event reaches its counter within three ``clk`` cycles of the
transfer that it counts, so once the ports have been quiet for 30 ``clk`` cycles a
snapshot gives the exact counts since the core left reset. An APB reset does not stop
the counters.

Resets and registers
~~~~~~~~~~~~~~~~~~~~

Each side's synchronized reset also clears the other side's half of every request and
acknowledge pair. The core side sees an APB reset within four ``clk`` cycles, and the APB
side learns of a core reset through a note that the core keeps, and stays in reset for,
until the APB side has confirmed it.

======================  ==================================  ==================================
item                    ``rst_n`` low alone                 ``presetn`` low alone
======================  ==================================  ==================================
``ID``                  unchanged                           unchanged
``CORE_RESET``          1 from three to four ``pclk``       0 once the APB side is out of
                        cycles after ``rst_n`` falls until  reset, unless the core is in reset
                        three to four ``pclk`` cycles
                        after the core leaves reset
BIST run                ends at once, ports closed while    goes on to its end with the ports
                        the core is in reset                closed
``BIST_DRAINING``,      0                                   show the run that goes on
``BIST_RUNNING``
``BIST_DONE``,          ``BIST_ABORTED`` = 1 when a run     0, and the run that goes on is
``BIST_ABORTED``,       started over APB had not finished,  never reported
``BIST_FAIL``           a finished run's result stays
start in flight         dropped on both sides, never        may already have reached the
                        carried out, reported aborted       core, then runs unreported
``SNAPSHOT_VALID`` and  a finished snapshot stays           0, counter registers read 0
counter registers       readable, one in flight is
                        dropped (``SNAPSHOT_BUSY`` and
                        ``SNAPSHOT_VALID`` both 0)
event counters          cleared                             keep counting
APB accesses            answered normally, but a start or   none until the APB side is out of
                        snapshot write gets                 reset
                        ``apb_pslverr`` while
                        ``CORE_RESET`` is 1
======================  ==================================  ==================================

The APB side leaves reset at the second ``pclk`` edge after ``presetn`` rises and answers
from the cycle after that, so an access begun as ``presetn`` rises waits up to three
cycles. A start written in the first cycle after an APB reset is accepted unless a run is
still under way, and a start written in the first cycle after ``CORE_RESET`` falls is
accepted. When both resets are applied together, ``STATUS`` returns to its reset
value and no run is reported.

A core reset with ``presetn`` high ends only on the APB side's confirmation (see Resets),
so the core stays in reset while ``pclk`` is stopped. ``pclk`` must run from an accepted
BIST start until ``BIST_DONE`` or ``BIST_ABORTED`` reads 1, because an APB side that has
not seen the run under way before it ends waits for it until a reset. ``STATUS`` then
reads ``BIST_IDLE``, ``BIST_DONE`` and ``BIST_ABORTED`` as 0, and every start is refused.
At other times either clock may stop while its reset is high. APB accesses are still
answered while ``clk`` is stopped, and a start or snapshot request completes once ``clk``
runs again.

A core reset that cleared the BIST fail bits just before the APB side copied them can
make a finished run read as aborted. This happens only when the reset starts within
about four ``pclk`` cycles (40 ns) after the end of the run, before ``BIST_DONE`` could
read 1.

Short core resets
~~~~~~~~~~~~~~~~~

A core reset can be far shorter than a ``pclk`` cycle, and the APB side must still see
it. Take ``pclk`` edges at 0, 10, 20 and 30 ns and a start write that takes effect at
0 ns:

============  ====================================================================
time          event
============  ====================================================================
0 ns          the write raises the start request on the APB side
about 3 ns    the core takes the start and begins to drain
4 ns          ``rst_n`` falls. At the next ``clk`` edge the BIST and the counters
              clear, and the core notes the reset
8 ns          ``rst_n`` rises. The core stays in reset
10, 20 ns     the note crosses to ``pclk``
30 ns         the APB side drops the start request, records the run as aborted and
              confirms the note. ``CORE_RESET`` reads 1
about 33 ns   the core sees the confirmation and leaves reset. No start is pending,
              so no run begins
70 ns         ``CORE_RESET`` reads 0 and ``BIST_ABORTED`` reads 1, and a new start is
              accepted
============  ====================================================================

A 12 ns reset from 4 to 16 ns behaves the same, since the core is still in reset when the
confirmation arrives. A start written during the reset is refused with ``apb_pslverr``
once ``CORE_RESET`` reads 1. A start that takes effect before the APB side has seen a
reset (up to four ``pclk`` cycles after ``rst_n`` falls) is accepted, reported as
aborted and never carried out.
