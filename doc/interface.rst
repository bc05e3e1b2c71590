===================================
HALLWAY-FTB interface specification
===================================

This document gives everything that you can see at the ports and registers of
``hallway_ftb``: every port, the handshake rules, every register, and the
outcome wherever two requests meet on one address or resource. The function
behind the ports, and the fixed pipeline latencies that the rules below refer
to (t for a block's lookup, r for an accepted redirect), are in the
HALLWAY-FTB block specification, sections Prediction pipeline and Latencies at
the ports.

Every port is synchronous to ``clk_core`` unless its table says otherwise.
Every output is driven from a flop inside the block, apart from the reset
gating of the valid and ready outputs (see Ports in reset). A transfer takes
place on a rising clock edge at which valid and ready are both high.

Each interface has one budget, which applies to both directions of its ports.
It is the external delay, counted from the mean clock arrival at the port
registers, with a minimum external delay of 0.


Ports
=====

Clocks and resets
-----------------

West edge. No budget.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 0.833 ns (1.2 GHz) in release 2.0, 0.909 ns in releases
       1.0 and 1.1.
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low. Asserts asynchronously at the pin, and is
       synchronized to ``clk_core`` by two flops inside.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, synchronized to ``pclk`` by two flops inside.

Direction predictor
-------------------

North edge, ``clk_core``, budget 400 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``dp_req_valid``
     - out
     - 1
     - clk_core
     - One request for each L1 lookup, also for blocks that are squashed
       later. There is no ready.
   * - ``dp_req_addr``
     - out
     - 47
     - clk_core
     - Block start address [47:1].
   * - ``dp_req_tag``
     - out
     - 6
     - clk_core
     - Request sequence number. It is 0 for the first request after a core
       reset and goes up by 1, modulo 64, with each request.
   * - ``dp_flush``
     - out
     - 1
     - clk_core
     - One-cycle pulse on every override and every backend redirect.
       ``dp_req_valid`` is low in every cycle in which it pulses.
   * - ``dp_flush_tag``
     - out
     - 6
     - clk_core
     - Tag of the last request that stays on the path. Every later request is
       on a wrong path.
   * - ``dp_rsp_ready``
     - out
     - 1
     - clk_core
     - 1 whenever the core domain is out of reset. Responses never stall.
   * - ``dp_rsp_valid``
     - in
     - 1
     - clk_core
     - Response valid.
   * - ``dp_rsp_tag``
     - in
     - 6
     - clk_core
     - Tag of the request that the response answers.
   * - ``dp_rsp_taken``
     - in
     - 1
     - clk_core
     - Predicted direction of the block's conditional exit.

A response is used for block n only when it arrives in exactly cycle t+2 with
block n's tag, where t is the cycle of block n's request. A response in any
other cycle, or with another tag, or for a request that a flush has removed, is
dropped and has no effect.

The tag has 6 bits. When 64 or more requests have been sent after the request
that ``dp_flush_tag`` names, the tag names more than one request. This can
happen on a redirect to an old FTQ slot after many overrides. The block does
not detect it.

Fetch
-----

South edge, ``clk_core``, budget 360 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``fetch_valid``
     - out
     - 1
     - clk_core
     - A block is offered.
   * - ``fetch_ftq_index``
     - out
     - 6
     - clk_core
     - FTQ slot of the block.
   * - ``fetch_start_addr``
     - out
     - 47
     - clk_core
     - Block start [47:1].
   * - ``fetch_length``
     - out
     - 4
     - clk_core
     - ``length_m1``, the length in halfwords minus one.
   * - ``fetch_exit_type``
     - out
     - 3
     - clk_core
     - Exit type code.
   * - ``fetch_taken``
     - out
     - 1
     - clk_core
     - Predicted taken.
   * - ``fetch_next_addr``
     - out
     - 47
     - clk_core
     - Predicted start of the next block [47:1].
   * - ``fetch_way_hint``
     - out
     - 2
     - clk_core
     - I-cache way hint from the FTB descriptor, 0 when the FTB did not hit.
   * - ``fetch_page_cross``
     - out
     - 1
     - clk_core
     - 1 when fetch must consult the ITLB for the next block.
   * - ``fetch_flush``
     - out
     - 1
     - clk_core
     - One-cycle pulse on a backend redirect.
   * - ``fetch_flush_index``
     - out
     - 6
     - clk_core
     - Slot that the redirect names. It and older slots stay, and younger
       ones are discarded.
   * - ``fetch_ready``
     - in
     - 1
     - clk_core
     - Fetch accepts the block.

Backend redirect
----------------

East edge, ``clk_core``, budget 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``be_redirect_valid``
     - in
     - 1
     - clk_core
     - Redirect valid.
   * - ``be_redirect_ftq_index``
     - in
     - 6
     - clk_core
     - Slot of the block that holds the resolving exit, or the last
       committed slot.
   * - ``be_redirect_addr``
     - in
     - 47
     - clk_core
     - Correct next address [47:1].
   * - ``be_redirect_kind``
     - in
     - 3
     - clk_core
     - Exit type code of the resolving exit. 0 means no exit (an exception
       or an interrupt) and causes no return stack action. 6 and 7 are
       handled as 5. The kind and the length are not used when the redirect
       names the last committed slot.
   * - ``be_redirect_length``
     - in
     - 4
     - clk_core
     - Offset of the end of the resolving exit in the block, coded as
       ``length_m1``.
   * - ``be_redirect_ready``
     - out
     - 1
     - clk_core
     - 1 whenever the core domain is out of reset.

Backend commit
--------------

East edge, ``clk_core``, budget 500 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``be_commit_valid``
     - in
     - 1
     - clk_core
     - Commit of the oldest uncommitted block.
   * - ``be_commit_ftq_index``
     - in
     - 6
     - clk_core
     - Must equal the oldest uncommitted slot.
   * - ``be_commit_exit_type``
     - in
     - 3
     - clk_core
     - Resolved exit type of the block. 6 and 7 are handled as 5.
   * - ``be_commit_taken``
     - in
     - 1
     - clk_core
     - Resolved direction. Must be 1 for every exit type other than a
       conditional branch, since those exits are always taken.
   * - ``be_commit_length``
     - in
     - 4
     - clk_core
     - Resolved ``length_m1``, to the end of the exit instruction or the
       block end.
   * - ``be_commit_target``
     - in
     - 47
     - clk_core
     - Resolved taken target [47:1]. Ignored for a fall-through block.
   * - ``be_commit_way_hint``
     - in
     - 2
     - clk_core
     - I-cache way of the target line.
   * - ``be_commit_ready``
     - out
     - 1
     - clk_core
     - Low in reset, during the initialization sweep and while the write
       buffer is full. Driven from a register.

L2 prefetch
-----------

West edge, ``clk_core``, budget 450 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``l2_valid``
     - out
     - 1
     - clk_core
     - Prefetch request valid.
   * - ``l2_line_addr``
     - out
     - 42
     - clk_core
     - 64-byte line address [47:6].
   * - ``l2_ready``
     - in
     - 1
     - clk_core
     - L2 accepts the line.

Configuration
-------------

West edge, ``pclk``, budget 4 ns. The port is an APB3 slave.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_pready``. 0 for writes and for errors.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Ends the access.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error, valid with ``apb_pready``.

Test
----

West edge. Used in the ``shift`` mode, at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in the ``func`` mode. Also the test enable of
       every clock gate.
   * - ``scan_in``
     - in
     - 16
     - clk_core, pclk
     - Chain inputs. [14:0] feed the ``clk_core`` chains and [15] the
       ``pclk`` chain.
   * - ``scan_out``
     - out
     - 16
     - clk_core, pclk
     - Chain outputs, in the same order. Tied 0 in the RTL and driven by
       the chains stitched in layout.


Handshake rules
===============

* ``fetch_valid`` stays high with the same block until fetch accepts it, with
  two exceptions. It is low in the cycle in which ``fetch_flush`` pulses,
  even when the block it offered was not accepted, and it is low in reset.
  After a flush, fetch resumes at whichever slot comes first from the oldest
  uncommitted one: the next slot that fetch has not accepted, or the slot
  after the named one. The first block offered after the flush is that
  slot's, once it is enqueued. The delay is not fixed.
* A block that fetch accepted before the flush and that the redirect discards
  is discarded by fetch, from ``fetch_flush_index``.
* ``l2_valid`` stays high with the same line until L2 accepts it, also across
  a redirect. Only a core reset removes it.
* ``dp_req_valid`` has no ready. The direction predictor takes every request.
* ``dp_flush`` and ``fetch_flush`` are one-cycle pulses with no handshake.
* The block reads an input's payload only in the cycle of its transfer. An
  input valid may fall without a transfer.
* Because ``be_redirect_ready`` and ``dp_rsp_ready`` are 1 out of reset, a
  redirect and a response are taken in the cycle in which they are valid.
* Commits arrive in FTQ order. ``be_commit_ready`` does not depend on the
  index, and the index is checked one cycle after the handshake. A commit
  whose ``be_commit_ftq_index`` is not the oldest uncommitted slot, or that
  arrives while no block is uncommitted, completes its handshake and is
  ignored. It changes no state and no counter.
* A redirect names an uncommitted slot or the last committed slot, as they
  stand in the cycle it is accepted. After a redirect the backend commits no
  block younger than the named slot.
* After a core reset the loop starts no block until the first backend
  redirect, which must name slot 63.
* APB follows the APB3 protocol. ``apb_pready`` is low while the access
  crosses to ``clk_core`` and back, 5 wait states when no reset is near and 1
  to 9 in all (see Configuration accesses).


Ports in reset
==============

Every valid and ready output of the core domain (``dp_req_valid``,
``dp_flush``, ``dp_rsp_ready``, ``fetch_valid``, ``fetch_flush``,
``be_redirect_ready``, ``be_commit_ready`` and ``l2_valid``) is ANDed with the
raw ``rst_core_n`` pin and with the inverse of the synchronized core reset. It
is low from the pin's fall until 2 ``clk_core`` cycles after its rise.
``apb_pready`` is likewise ANDed with ``presetn`` and with the inverse of the
synchronized APB reset, and is low from the pin's fall until 2 ``pclk``
cycles after its rise. The slave then takes no access before the 5th ``pclk``
edge after the rise (see Configuration accesses). So no port accepts or offers
a transfer while the logic behind it is in reset.

After a core reset, ``be_commit_ready`` stays low through the 256 cycles of
the initialization sweep as well, and rises 259 ``clk_core`` cycles after
``rst_core_n`` rises (260 when the rise falls within a setup time of a clock
edge).

Each reset pin must stay low for at least 2 cycles of its own clock. A shorter
pulse can fall between two clock edges and be missed by the synchronizer,
although the outputs above are still gated low for its length.


Registers
=========

Each register is 32 bits at a word address. Bits that no field names read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 14 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4654_4231
     - [31:0] block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0003
     - [0] ``PREFETCH_EN``, 0 stops the prefetch walker.
       [1] ``FILTER_EN``, 0 sends every line past the recent-line filter,
       which still records the lines.
   * - 0x008
     - ``WB_TIMEOUT``
     - RW
     - 0x0000_0008
     - [3:0] cycles that a buffered FTB write waits for its bank before it
       takes it. 0 acts as 1.
   * - 0x00C
     - ``PF_DISTANCE``
     - RW
     - 0x0000_0030
     - [5:0] prefetch run-ahead limit in slots. 0 stops the walker.
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] ``SWEEP_DONE``. [7:2] FTQ occupancy, the number of uncommitted
       blocks.
   * - 0x100
     - ``CNT_LOOKUP``
     - RW
     - 0
     - [31:0] L1 lookups (direction predictor requests)
   * - 0x104
     - ``CNT_MICRO_HIT``
     - RW
     - 0
     - [31:0] micro-buffer hits in L0, also for blocks squashed later
   * - 0x108
     - ``CNT_FTB_HIT``
     - RW
     - 0
     - [31:0] L1 lookups that hit the FTB, also for blocks squashed after
       their lookup. A lookup in cycle t is an event in L4 (t+3).
   * - 0x10C
     - ``CNT_OVERRIDE``
     - RW
     - 0
     - [31:0] overrides that acted. An override dropped for a redirect is
       not counted.
   * - 0x110
     - ``CNT_REDIRECT``
     - RW
     - 0
     - [31:0] backend redirects accepted, counted in r+2
   * - 0x114
     - ``CNT_ENQUEUE``
     - RW
     - 0
     - [31:0] blocks written into the FTQ
   * - 0x118
     - ``CNT_FETCH``
     - RW
     - 0
     - [31:0] fetch handshakes
   * - 0x11C
     - ``CNT_PREFETCH``
     - RW
     - 0
     - [31:0] FTQ slots read by the prefetch walker, counted when the read
       is issued, also when a redirect then drops it
   * - 0x120
     - ``CNT_L2_LINE``
     - RW
     - 0
     - [31:0] L2 handshakes
   * - 0x124
     - ``CNT_COMMIT``
     - RW
     - 0
     - [31:0] commits accepted and acted on
   * - 0x128
     - ``CNT_FTB_WRITE``
     - RW
     - 0
     - [31:0] FTB SRAM writes by the update unit, including the writes
       that make a way invalid for a far target
   * - 0x12C
     - ``CNT_WB_FORCED``
     - RW
     - 0
     - [31:0] FTB writes that displaced a lookup. A forced write that finds
       its bank free is not counted.
   * - 0x130
     - ``CNT_MICRO_ALLOC``
     - RW
     - 0
     - [31:0] micro-buffer writes performed, including rewrites that change
       only the counter

The counters are 32 bits and wrap. A write loads ``apb_pwdata``. The events
are registered at the counters, so a counter counts an event in the cycle
after the event, and a read sees the new value from the cycle after that. A
redirect accepted in cycle r, for example, is an event in r+1 and is counted
in r+2. Each group of
counters has one clock gate: the lookup group (0x100 to 0x10C), the queue group
(0x110 to 0x120) and the update group (0x124 to 0x130). The initialization
sweep's writes are not counted in ``CNT_FTB_WRITE``.

A core reset sets every register to its reset value. An APB reset changes no
register.


Configuration accesses
======================

Every access completes. The mapped addresses are 0x000 to 0x010 and 0x100 to
0x130, and every other address in the 12-bit space is unmapped. Address bits
[1:0] are ignored, so 0x001 to 0x003 reach ``ID`` as well.

.. list-table::
   :header-rows: 1
   :widths: 45 12 15 28

   * - Access
     - pslverr
     - prdata of a read
     - Effect
   * - Read of a mapped register
     - 0
     - its value
     - none
   * - Write to an RW register
     - 0
     -
     - loads the register
   * - Write to ``ID`` or ``STATUS``
     - 1
     -
     - none
   * - Read or write of an unmapped address
     - 1
     - 0
     - none
   * - Access refused or ended because of a core reset (see Accesses near a
       reset)
     - 1
     - 0
     - none

``apb_pslverr`` is 1 in these cases and no others. During a write,
``apb_prdata`` carries no data, and you must ignore it. ``apb_prdata`` and
``apb_pslverr`` are valid only in the cycle in which ``apb_pready`` is high.

A read of a counter returns its value in the ``clk_core`` cycle in which the
core half performs the read. A write to a configuration register applies from
the next ``clk_core`` cycle.

Wait states
-----------

The figures in this section hold at the specification's clocks (``pclk`` at
10 ns, ``clk_core`` at 0.833 ns in release 2.0 and 0.909 ns in 1.0 and 1.1)
and for any phase between them. A wait state
is a cycle of the access phase (``apb_psel`` and ``apb_penable`` high) in which
``apb_pready`` is low. An access phase begins at the rising ``pclk`` edge that
starts its first cycle. Fk is the k-th rising ``pclk`` edge after
``rst_core_n`` falls, Rk the k-th after ``rst_core_n`` rises, and Pk the k-th
after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Situation
     - Wait states
   * - No reset near, whatever the previous access
     - exactly 5
   * - The pclk side sees the core domain in reset and refuses the access
     - exactly 1
   * - First access after the pclk side sees the core domain come out of
       reset
     - 5 to 8
   * - Access phase begins at P1 to P4
     - 5 to 9 (it ends at P10, or P11 when ``presetn`` rises within a setup
       time of a ``pclk`` edge)

An access whose access phase begins while ``presetn`` is high thus has 1 to 9
wait states. You must wait for ``apb_pready`` in every case.

Accesses near a reset
---------------------

Every core reset sets a sticky flag in the core half, and the pclk side sees
it from F3 at the latest. While it sees the flag, the pclk side refuses every
new access after one wait state, with ``apb_pslverr`` and ``apb_prdata`` 0.
The flag is cleared through the handshake once the core domain is out of
reset. The pclk side sees it cleared from the later of F6 and R2 at the
earliest, and from the later of F8 and R3 at the latest. No access is
performed in the core domain between the core reset and that point.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An access in progress when ``rst_core_n`` falls
     - It ends by F5, with ``apb_pslverr`` and ``apb_prdata`` 0, unless
       ``apb_pready`` would rise at F1 or F2 for a normal end. Because the
       pclk side sees the flag from F2 at the earliest, such an access ends
       normally, with the value from before the reset. When ``apb_pready``
       would rise at F3, the order is free, and a write can take effect
       whether it ends normally or with ``apb_pslverr``. A write that ends
       normally took effect before the reset. In each case the reset then
       returns the register to its reset value.
   * - An access whose access phase begins after ``rst_core_n`` falls and
       before the later of F6 and R2
     - It ends with ``apb_pslverr`` and has no effect, by F5 when it begins
       before F3, and otherwise after one wait state. An access whose access
       phase begins at R1, the first edge after the reset ends, is always in
       this case.
   * - An access whose access phase begins at or after the later of F6 and
       R2, and before the later of F8 and R3
     - The order is free. It is either refused after one wait state with
       ``apb_pslverr``, or it completes normally with 5 to 8 wait states.
   * - An access whose access phase begins at or after the later of F8 and
       R3
     - Completes normally, with 5 to 8 wait states for the first one.
   * - ``presetn`` falls during an access
     - ``apb_pready`` stays low from the fall, and the access is abandoned.
       The slave takes the access at the next ``pclk`` edge after the one
       that begins the access phase. A write takes effect when ``presetn``
       falls after that next edge, or earlier while you still hold
       ``apb_psel`` and ``apb_penable`` at that edge. It has no effect when
       you drop them before that edge, or when ``presetn`` falls before the
       access phase begins, apart from a fall within a setup time of the
       edge that begins the access phase, which can go either way. The core
       half completes an access that it has taken and then waits for the
       request to go low.
   * - An access while ``presetn`` is low
     - Not answered, because ``apb_pready`` is low.
   * - An access whose access phase begins at P1 to P4, with the core domain
       out of reset
     - The slave takes it at P5 and it completes normally at P10. Every
       figure can be one edge later when ``presetn`` rises within a setup
       time of a ``pclk`` edge.
   * - The same, while the pclk side sees the core reset flag
     - Refused with ``apb_pslverr`` at P6. When both resets overlap, the flag
       is seen cleared from the later of F8, R3 and P8 at the latest.
   * - An access whose access phase begins at or after P5
     - Completes normally with 5 wait states, unless a core reset is near.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A commit of slot i and a redirect naming i, in one cycle
     - Both act. Slot i is committed and becomes the last committed slot.
       The redirect discards only the younger slots.
   * - A commit of slot i and a redirect naming an older uncommitted slot,
       in one cycle
     - Not allowed, because the backend commits no block younger than the
       named slot. The outcome is not specified.
   * - A commit of slot i and a redirect naming the last committed slot, in
       one cycle
     - The commit acts. The redirect then acts as if it named slot i, which
       is now the last committed slot. The return stack becomes the stack
       after block i, as in the row below, ``dp_flush_tag`` is slot i's tag
       and ``fetch_flush_index`` is i.
   * - A commit of slot i and a redirect naming a younger slot, in one cycle
     - Both act. The commit frees the previous last committed slot.
   * - A redirect accepted in cycle r and an override decided in L4 in
       cycle r+1, which meet at the L0 redirect mux
     - The redirect wins and the override is dropped. ``dp_flush`` pulses
       once, with the redirect's tag, and ``CNT_OVERRIDE`` does not count the
       dropped override. The dropped override's micro-buffer write is still
       performed. An override for a block that the redirect discards is
       dropped as well.
   * - An override decided in L4 in cycle r, after a redirect accepted in
       cycle r
     - Both act, in r+1 and r+2. ``dp_flush`` pulses in both cycles.
   * - Two redirects accepted in consecutive cycles
     - Both act, in order, one cycle apart. ``dp_flush`` and
       ``fetch_flush`` pulse in both cycles. The second must name a slot
       that the first keeps.
   * - A redirect naming the last committed slot
     - Every uncommitted block and every block in L0 to L4 is discarded. The
       return stack becomes the stack that the committed blocks leave, that
       is, the stack after that slot's block, with the block's own call
       pushed or return popped, whatever the redirect's kind. The block's
       exit is the one it was enqueued with, or the one that the last
       redirect naming it gave while it was uncommitted. ``dp_flush_tag`` is
       that slot's tag and
       ``fetch_flush_index`` is that slot. The prefetch walker restarts at
       the next slot, and ``STATUS`` shows an occupancy of 0.
   * - A redirect naming slot 63 before the first commit after a core reset
     - As above, with the reset state as the checkpoint (pointer 0, top 0),
       no push or pop whatever the kind, a ``dp_flush_tag`` of 63 and a
       ``fetch_flush_index`` of 63.
   * - A redirect while fetch is offering or accepting a block
     - ``fetch_valid`` is low in cycle r+2, also when the block it offered
       was not accepted. A block accepted before r+2 that is younger than the
       named slot is discarded by fetch.
   * - A redirect while ``l2_valid`` is high
     - The line stays offered until L2 accepts it. In r+2 the walker drops
       its read in flight and the line waiting behind the offered one, which
       both stay counted in ``CNT_PREFETCH``, and the filter is cleared. From
       r+2 on, no line of a discarded slot is loaded for L2, and a line sent
       before r+2 no longer filters a later one.
   * - An FTB write and a lookup in one bank
     - The lookup has the bank and the write waits in the write buffer, a
       FIFO in which only the head writes. The head takes the bank when it
       has waited ``WB_TIMEOUT`` cycles since it became the head, or while
       the buffer is full. The displaced lookup then
       reports an FTB miss, its block is predicted as on an FTB miss, its
       update copy records that it was displaced, and ``CNT_WB_FORCED``
       counts one. The commit of that block neither allocates nor writes
       the FTB. A far target is still allocated in the micro-buffer.
   * - A lookup of a set with a write in the buffer
     - The lookup sees the SRAM, without the buffered write.
   * - Two commits that allocate the same block (same set and start tag)
     - The update unit remembers the last 8 FTB writes that it put into
       its write buffer (set, way and start tag), buffered, being written
       or already written. A write counts while it is the latest of the 8
       to its set and way. A write that invalidates a way for a far target
       is one of the 8 and ends the older writes to that way, but never
       counts itself. The second allocation is dropped while the first
       write counts. If the first write reached the SRAM before the second
       block's lookup, that lookup hits and updates the way. A block whose
       way a later write took, or invalidated, is allocated again at its
       next commit. A block allocated again after 8 more writes can be held
       in two ways, and the lowest way wins on every lookup.
   * - Two commits of new blocks in one set, different blocks, close
       together
     - Both blocks are kept. Each lookup that misses records a victim way
       (the lowest invalid way of the set, else the bank's round-robin
       way). An allocation takes its recorded victim way when no counting
       write among the last 8 holds that way of its set, else the lowest
       way of its set that none holds. A way whose latest write invalidated
       it is held by none. Only when counting writes hold all four ways of
       the set does it take the recorded victim and replace the block
       there. So two blocks that both recorded the same
       victim, because both looked up before either was written, go into
       two ways.
   * - A commit during the initialization sweep
     - Not accepted, because ``be_commit_ready`` is low. Lookups in the sweep
       report FTB misses and record the round-robin victim. Redirects are
       accepted and act as usual.
   * - A commit while the write buffer is full
     - Not accepted until an entry drains.
   * - A micro-buffer write from the block in L4 and a far-target commit in
       one cycle
     - The block in L4 writes (an override rewrite, the allocation of an FTB
       hit that the micro-buffer missed, or a counter step). The far-target
       write waits for a free cycle. A newer far-target write replaces one
       that is still waiting, and the older one is lost.
   * - A micro-buffer write whose partial tag matches an entry or the write
       in flight
     - It overwrites that entry and allocates none.
   * - A counter step and an override rewrite of one micro-buffer entry
     - The rewrite carries the stepped counter.
   * - A micro-buffer entry rewritten between a block's L0 and its L1
     - L1 takes the block's length, exit type, whether it is taken and its
       target from the new contents, and uses the return stack's top in
       place of the target only when L0 popped. The return stack follows the
       call and return flags that L0 saw, and the block carries those flags
       to L4. When they differ from the confirmed exit, the block overrides
       as in the row below, so the stack follows the confirmed exit. Release
       2.1 compared the exit that L1 read, did not override such a block,
       and could miss one push or pop.
   * - A block whose chain action and confirmed exit differ only in their
       return-stack action (a push on a call, a pop on a return, or none),
       with the same next address and length
     - The block overrides as any other override does. The chain action is
       the one taken in L0, none on a micro-buffer miss, so a confirmed call
       or return on a miss overrides too. ``dp_flush`` pulses with its tag,
       ``CNT_OVERRIDE`` counts one, both return stacks are restored from its
       checkpoint with the confirmed push or pop, and its micro-buffer entry
       is rewritten with the confirmed exit. Release 2.0 does not override
       such a block.
   * - Such an override decided in L4 in cycle r+1, after a redirect
       accepted in cycle r
     - As for every override, the redirect wins and the override is dropped
       and not counted.
   * - A redirect whose restart in L0 hits a micro-buffer entry in the cycle
       in which that entry is rewritten
     - The block hits the old entry in L0 and reads the new contents in L1,
       as in the rows above. It overrides when the flags that its L0 saw
       differ from its confirmed exit. The rewrite may come from an override
       decided in L4 in the cycle in which the redirect was accepted, which
       acts a cycle before the redirect.
   * - A direction predictor response after a flush
     - A response for a request that the flush removed is dropped, also in
       the flush cycle itself. So is a response in any cycle other than t+2
       of its request.
   * - The FTQ holding 63 uncommitted blocks
     - The loop stops issuing blocks before the 64th and resumes when a
       commit frees a slot. No block is lost.
   * - An APB write to a counter, performed in the core domain in cycle c,
       and events of that counter
     - The written value is loaded in c. The event of cycle c-1, which
       would be counted in c, is lost. The event of cycle c is counted in
       c+1, on top of the written value.
   * - An APB write to ``WB_TIMEOUT`` while writes are waiting
     - The head keeps its waited cycles and they are compared with the new
       value.


Release 3.0
===========

Release 3.0 is release 2.1 in a near-square outline, with one change of
function. The stack-action term of the override compares the confirmed exit
with the action that the chain took in L0 instead of the exit that L1 read,
as the rows on overrides in `Requests that meet`_ state. The two differ only
for an entry rewritten between a block's L0 and its L1, which now overrides
where release 2.1 could miss a push or pop. You see one more ``dp_flush``
pulse and ``CNT_OVERRIDE`` count for such a block, and one backend redirect
fewer for the return that follows it.

Release 2.1
===========

Release 2.1 is release 2.0 with one change of function, made in metal only
on release 2.0's layout. A block whose micro-buffer exit and confirmed exit
differ only in their return-stack action now overrides, as the rows on
overrides in `Requests that meet`_ state. You see more ``dp_flush`` pulses
and ``CNT_OVERRIDE`` counts for such blocks, and fewer backend redirects
for the returns that follow them. Nothing else changes at the ports. Every
port keeps its name, width, edge, layer and position, and the clock stays at
0.833 ns.

Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade of release 1.1. Only the clock changes
for you: ``clk_core`` runs at 0.833 ns, locked 1:1 to a DDR5-4800 controller
clock. Every port keeps its name, width, edge, layer and position on the
abstract, and every output equals release 1.1's in every cycle for every
input sequence, APB read data included. The external delays of every
interface stay in ps as they were, so every table of this document holds as
written, with cycles of 0.833 ns.

Changes from release 1.0
========================

These rows differ from release 1.0. The first two are changes of the RTL, and
the last two correct the document to what both releases do.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Release 1.0
   * - Return stack after a redirect naming the last committed slot
     - That slot's checkpoint (the stack before its block), then the push or
       pop of the redirect's kind. The committed block's own call or return
       was lost.
   * - ``be_redirect_ready`` and ``dp_rsp_ready`` after a core reset
     - Rose 3 cycles after ``rst_core_n`` rose, a cycle after the other
       outputs, so a redirect valid in the cycle before was not taken.
   * - ``be_commit_ready`` after a core reset
     - The same RTL. The document gave 263 cycles (264).
   * - Cycle in which a counter counts, and a write meeting a count
     - The same RTL. The document gave the event's own cycle (for
       ``CNT_REDIRECT``, r+1), and stated that a write drops the event of its
       own cycle.
