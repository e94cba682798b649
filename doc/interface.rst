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
high and no two requests in flight meet on one slot.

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

No port accepts a transfer while the logic behind it is in reset: ``lh_ready`` and
``dsp_ready`` are low while the core is in reset, and ``apb_pready`` answers no access
while the APB side is in reset.

======================  =============================================================
event                   effect
======================  =============================================================
``rst_n`` low (core     Requests in the intake, skids, pipeline, write buffers and
reset alone)            output buffer are dropped, and the scoreboard is cleared.
                        ``lh_ready``, ``dsp_ready`` and ``bt_valid`` are low from the
                        first ``clk`` edge of the reset. A running BIST ends as
                        aborted. Event counters clear. Slot contents are undefined
                        until each slot is dispatched again. The core stays in reset
                        after ``rst_n`` rises until the APB half of every handshake has
                        been seen cleared, so a start that was in flight is never
                        carried out later.
``presetn`` low (APB    Registers return to their defaults and an access in progress
reset alone)            is dropped. Traffic continues. A BIST that is running goes on
                        to its end, keeping the ports closed until then, but its
                        result is not reported, and a new start is refused until the
                        core is idle again.
======================  =============================================================

The registers section gives the exact register behaviour around each reset.

Registers
---------

The APB register map is given below. Accesses take one wait state at most unless stated.
