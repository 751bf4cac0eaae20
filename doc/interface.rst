Interface of dba_sched
======================

``dba_sched`` schedules the upstream bandwidth of one 50G-PON OLT port. It
takes decoded DBRu reports from the MAC, keeps a backlog and a credit for each
of 1,024 T-CONTs, orders waiting requests by deadline, and once a frame writes
an upstream map of up to 256 allocation structures, which it streams to the
framer. Software configures it over APB.

This document gives everything that can be seen at the ports and registers. A
testbench and a reference model can be written from it alone. All times are in
cycles of ``clk`` unless stated. An event "at edge *e*" means that the signals
concerned are sampled high at the rising edge *e* of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - Core clock, 850 MHz.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Assertion is asynchronous, release is
       synchronized inside.
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[47:0]``
     - in, out, in
     - ``clk``
     - Report stream. A report is accepted at an edge where ``rpt_valid``
       and ``rpt_ready`` are both high.
   * - ``frame_sync``
     - in
     - ``clk``
     - One cycle high at the start of each 125 us frame.
   * - ``map_valid``, ``map_ready``, ``map_data[63:0]``, ``map_last``
     - out, in, out, out
     - ``clk``
     - Allocation stream. A beat is transferred at an edge where
       ``map_valid`` and ``map_ready`` are both high.
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asynchronous assertion.
   * - ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - ``pclk``
     - APB4 requester side. ``apb_pprot`` is ignored.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB4 completer side.
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - 
     - Scan controls. Held low in functional operation.
   * - ``scan_out[7:0]``
     - out
     - 
     - Scan chain outputs. Driven low in the RTL, connected by the layout
       flow.

Streams use the usual valid/ready rules in both directions. Once
``map_valid`` is high, it and ``map_data`` and ``map_last`` hold until the
beat is transferred. ``rpt_ready`` and ``map_valid`` are low while ``rst_n``
is asserted and while the core clears its memories after reset.

Units and formats
-----------------

A T-CONT is addressed by its index, 0 to 1,023. Byte counts from reports are
converted to words of 4 bytes, rounded up. All credits, backlogs, grants,
capacities, overheads and start times are in words.

The time base ``now`` is a 12-bit counter of frames. One tick is one frame.
Deadlines are 12-bit values of the same counter and wrap at 4,096.

Report
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``rpt_data``
     - Field
   * - 47:32
     - T-CONT index
   * - 31:0
     - Buffer occupancy in bytes

A report with an index of 1,024 or more is dropped and counted in
``DROP_COUNT``. It changes nothing else.

Allocation structure
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``map_data``
     - Field
   * - 63:50
     - Alloc-ID of the T-CONT
   * - 49
     - DBRu flag, 1 on every allocation
   * - 48
     - Burst start: 1 when burst overhead was placed ahead of this allocation
   * - 47:32
     - StartTime, modulo 65,536
   * - 31:16
     - GrantSize
   * - 15:8
     - ONU of the T-CONT
   * - 7:1
     - 0
   * - 0
     - Empty-map marker, 1 only on the single beat of an empty map

A map is streamed as one beat for each allocation, in the order of the
allocations, with ``map_last`` high on its last beat. An empty map, one with
no allocation, is streamed as a single beat whose ``map_data`` is 1 (only the
empty-map marker set) and whose ``map_last`` is high.

T-CONT configuration word
~~~~~~~~~~~~~~~~~~~~~~~~~

Written by software. Not reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``enable``
   * - 62:49
     - ``alloc_id``
   * - 48:41
     - ``onu``, the ONU that carries the T-CONT
   * - 40:32
     - ``budget``, the latency budget in ticks (0 to 511)
   * - 31:22
     - ``fixed``, fixed credit added each frame
   * - 21:12
     - ``assured``, assured credit added each frame
   * - 11:0
     - ``max_credit``, the cap on the credit

T-CONT state word
~~~~~~~~~~~~~~~~~

Kept by the core, cleared to zero after ``rst_n``, read-only to software.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``queued``: the T-CONT has an entry in the heap, or on its way into it
   * - 62:51
     - ``deadline`` of the last insert
   * - 50:37
     - ``backlog``, saturating at 16,383
   * - 36:25
     - ``credit``
   * - 24:13
     - ``inflight[1]``, grants charged in frames of odd number
   * - 12:1
     - ``inflight[0]``, grants charged in frames of even number
   * - 0
     - 0

Burst table word
~~~~~~~~~~~~~~~~

One 32-bit word for each of the 256 ONUs, written by software and not reset.
Bits 15:0 are the burst overhead ``overhead[onu]`` in words. Bits 31:16 are
stored and read back but not used.

Normal operation
----------------

The frame
~~~~~~~~~

Each frame begins with ``frame_sync``. While ``CTRL.ENABLE`` is set, the
following happens in each frame, in this order.

1. ``now`` is incremented at the ``frame_sync`` edge. Frame *F* below is
   the frame that this edge starts, and *p* = *F* mod 2 is its parity.
2. The credit sweep visits every T-CONT once (see `Credit sweep`_).
3. Reports are taken (see `Reports`_).
4. At the edge ``CUTOFF`` cycles after the ``frame_sync`` edge, the report
   cutoff occurs, and a map is built from the heap (see `Map building`_).
   The cutoff is taken once a frame, at the first edge at which ``CUTOFF``
   or more cycles have passed since the ``frame_sync`` edge. If ``ENABLE``
   is clear at that edge, the frame has no cutoff.
5. Once complete, the map is streamed on the allocation link.

While ``CTRL.ENABLE`` is clear, ``now`` still counts frames and each frame's
sweep still clears ``inflight[p]``, but no credit is added, nothing is
inserted and no cutoff is taken. Reports are still processed.

Software must keep ``CUTOFF`` at 2,400 or more and the frame at least
``CUTOFF`` + 700 cycles long. Under these rules and with no entries of
disabled T-CONTs in the heap, the sweep has ended before the cutoff, and the
map has closed before the next ``frame_sync``. If the
sweep has not ended, the cutoff waits for it. If a map is still being built
at ``frame_sync``, the sweep waits for it to close.

Grants in flight
~~~~~~~~~~~~~~~~

A grant issued in the map of frame *F* is added to ``inflight[p]`` of its
T-CONT. It is in flight until the start of frame *F* + 2, when that frame's
sweep clears ``inflight[p]``. Before the cutoff of frame *F*, the live
in-flight total of a T-CONT is ``inflight[1-p]``. From the cutoff (taken or
skipped) on, it is ``inflight[0] + inflight[1]``.

The ONU's report is taken to count only data that live grants have not yet
covered.

Reports
~~~~~~~

A report for T-CONT *i* with *b* bytes is processed as follows.

1. ``words`` = ceil(*b* / 4).
2. ``backlog`` = ``words`` less the live in-flight total, or 0 if that is
   negative, saturated at 16,383.
3. If *i* is enabled, not queued, and has ``backlog`` > 0 and ``credit``
   > 0, it is inserted into the heap with ``deadline`` = ``now`` +
   ``budget`` (modulo 4,096), and ``queued`` is set.
4. Otherwise only ``backlog`` changes. A later report for a queued T-CONT
   updates its backlog and leaves its heap entry and deadline as they are.

If the heap already holds 1,023 entries, the insert waits until a map has
freed a slot, and no further report is accepted until it has entered the heap.
Nothing is dropped. An insert that waits at a full heap keeps waiting while
``ENABLE`` is clear, and reports stay held off until ``ENABLE`` is set and a
map frees a slot.

``rpt_ready`` is low from the ``frame_sync`` edge until the sweep ends, and
from the cutoff edge until the map closes. A report accepted at the
``frame_sync`` edge, or before it, is processed before the sweep. One
accepted at that edge or in the 8 cycles before it may take its deadline and
its live in-flight total from either frame. A report
accepted at the cutoff edge, or before it, is processed before the map, and
its insert (if any) is in the heap before the first entry of the map is
popped, unless it waits at a full heap.

Intake takes the next report 7 to 9 cycles after a report, and 2 cycles
after a dropped one, while ``rpt_valid`` is held high and no window access
holds the memories.

Credit sweep
~~~~~~~~~~~~

At each frame start the sweep visits T-CONTs 0 to 1,023 in index order. For
each T-CONT *i* it:

1. clears ``inflight[p]``,
2. if enabled, sets ``credit`` = min(``credit`` + ``fixed`` + ``assured``,
   ``max_credit``),
3. if enabled and not queued, with ``backlog`` > 0 and ``credit`` > 0 (after
   step 2), inserts *i* with ``deadline`` = ``now`` + ``budget`` and sets
   ``queued``,
4. if enabled and not queued, with ``backlog`` = 0, with
   ``CTRL.POLL_ENABLE`` set and ((*F* xor *i*) mod 2\ :sup:`POLL_SHIFT`) = 0,
   inserts *i* for a status allocation in the same way and sets ``queued``.

An insert of step 3 or 4 that finds the heap full (1,023 entries) is not
made, and ``queued`` stays clear. The next sweep tries again. A T-CONT with
zero backlog is therefore polled once every 2\ :sup:`POLL_SHIFT` frames, so
that it can report again.

The deadline heap
~~~~~~~~~~~~~~~~~

The heap holds at most 1,023 entries, each a deadline and a T-CONT index. An
entry *a* comes before *b* when the 12-bit difference ``a.deadline -
b.deadline``, taken as a signed number, is negative, or when the deadlines are
equal and ``a.index`` < ``b.index``. Each T-CONT has at most one entry. A pop
always returns the entry that comes first, so the pop order is fully
determined.

The order is defined while every live deadline lies within 2,047 ticks of
every other. With a budget of at most 511 ticks, an entry can leave this
window only by waiting more than 1,536 frames past its deadline, for example
while every cutoff is skipped. Such an entry is still served, but its place in
the order is not defined.

Map building
~~~~~~~~~~~~

At the cutoff, if neither map buffer is free, the frame is skipped: nothing is
popped, nothing is charged, and ``SKIP_COUNT`` is incremented. Otherwise the
map is built. It starts with ``left`` = ``CAPACITY``, ``cursor`` =
``START`` and no previous ONU. Entries are popped in heap order, and each
popped entry of T-CONT *i* is handled as follows.

1. If *i* is not enabled, the entry is dropped, ``queued`` is cleared, and no
   allocation is made.
2. ``ovh`` = ``overhead[onu]`` if ``onu`` differs from the previous
   allocation's ONU or this is the map's first allocation, else 0.
3. ``avail`` = ``left`` - ``ovh``, as a signed number.
4. ``request`` = 1 if ``backlog`` = 0 or ``credit`` = 0 (a status
   allocation), else min(``backlog``, ``credit``).
5. If ``avail`` < 1, the entry is put back into the heap unchanged and the
   map closes.
6. Otherwise ``grant`` = min(``request``, ``avail``). The allocation is
   written with StartTime = ``cursor`` + ``ovh``, GrantSize = ``grant``, the
   DBRu flag set, and the burst-start flag set when ``ovh`` was applied (even
   if ``overhead[onu]`` is 0). Then ``cursor`` = StartTime + ``grant`` and
   ``left`` = ``avail`` - ``grant``.
7. For a status allocation ``queued`` is cleared and nothing else changes.
   Otherwise ``backlog`` and ``credit`` are each reduced by ``grant``,
   ``grant`` is added to ``inflight[p]``, and ``queued`` is cleared, unless
   ``grant`` < ``request`` because of ``avail`` (a split). After a split the
   entry is put back into the heap unchanged, with its deadline, and
   ``queued`` stays set.

The map closes when the step 5 case occurs, when it holds 256 allocations, or
when the heap is empty. Entries popped after that point are put back into the
heap unchanged. A credit-limited remainder (``grant`` = ``credit`` <
``backlog``) is not put back. Its T-CONT is queued again by the next sweep
that finds it with credit.

A split leaves ``left`` = 0, so the next popped entry of an enabled T-CONT
closes the map by step 5. The entry of a split goes back into the heap with
the splitter's next pop, as one pop and reinsert at the root, or after the
close if no pop follows. If it is popped again in the same map, it closes the
map unchanged. The map's contents therefore do not depend on when the entry
goes back. Entries of disabled T-CONTs that follow it in heap order may be
dropped in this map or stay in the heap.

Each map's allocations fill one map buffer. The map is streamed once it has
closed, from the oldest complete buffer, after the previous map's last beat.
A buffer is free again once its last beat is transferred. A last beat
transferred at the cutoff edge frees its buffer for that cutoff. Maps are streamed
in the order of their cutoffs.

Timing at the allocation link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the previous map has been fully streamed, and ``map_ready`` is held high,
the first beat of a map of 256 allocations is offered (``map_valid`` high)
within 600 cycles of the cutoff edge, and its remaining beats follow on
consecutive cycles. Every popped entry of an enabled T-CONT yields an
allocation until the map closes, and the root of the heap gives one entry
every two cycles.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every access is 32 bits wide
and ``apb_paddr[1:0]`` is ignored. A write changes only the bytes whose
``apb_pstrb`` bit is set. Reserved bits read 0 and ignore writes. An access to
an address that no row below covers completes with ``apb_pslverr`` high and
reads 0, as does a write to a read-only register or window. Registers other
than ``ID`` and the window contents are reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xDBA5_0A00.
   * - 0x0004
     - ``CTRL``
     - RW
     - Bit 0 ``ENABLE``. Bit 1 ``POLL_ENABLE``. Bits 11:8 ``POLL_SHIFT``
       (values above 10 act as 10). Reset 0.
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - Bit 0 ``INIT_DONE``: the memories have been cleared after reset (RO).
       It always reads 1, because the core answers no access before then.
       Bit 1 ``HEAP_FULL``: the heap holds 1,023 entries (RO). Bit 8 is
       reserved for a sticky flag of a later revision and reads 0. Writes
       of 1 to RO bits have no effect, and the write completes without error.
   * - 0x000C
     - ``CUTOFF``
     - RW
     - Bits 16:0, cycles from the ``frame_sync`` edge to the cutoff edge.
       Reset 0x0F00.
   * - 0x0010
     - ``CAPACITY``
     - RW
     - Bits 15:0, words of the upstream frame available to the map. Reset 0.
   * - 0x0014
     - ``START``
     - RW
     - Bits 15:0, the StartTime of the frame's first word. Reset 0.
   * - 0x0018
     - ``DROP_COUNT``
     - RO, clear on write
     - Bits 15:0, reports dropped for an index of 1,024 or more, saturating.
       Any write clears it, whatever ``apb_pstrb`` holds.
   * - 0x001C
     - ``SKIP_COUNT``
     - RO, clear on write
     - Bits 15:0, cutoffs skipped because no map buffer was free,
       saturating. Any write clears it, whatever ``apb_pstrb`` holds.
   * - 0x0020
     - ``MAP_COUNT``
     - RO, clear on write
     - Bits 15:0, maps built, empty ones too, each counted when it closes,
       wrapping. Any write clears it, whatever ``apb_pstrb`` holds.
   * - 0x0024
     - ``TIME``
     - RW
     - Bits 11:0 ``now``. Software writes it only while ``ENABLE`` is
       clear, for bring-up and test. Reset 0.
   * - 0x0028
     - ``HEAP_COUNT``
     - RO
     - Bits 9:0, entries in the heap.
   * - 0x4000 to 0x5FFC
     - T-CONT configuration
     - RW
     - T-CONT *i* at 0x4000 + 8 *i*: bits 31:0 of its word at offset 0,
       bits 63:32 at offset 4.
   * - 0x6000 to 0x7FFC
     - T-CONT state
     - RO
     - T-CONT *i* at 0x6000 + 8 *i*, laid out as the configuration.
   * - 0x8000 to 0x83FC
     - Burst table
     - RW
     - ONU *n* at 0x8000 + 4 *n*.

A write to one half of a 64-bit word changes only that half. An access to the
core's registers or windows is carried across to ``clk`` and completes when
the core has made it, so ``apb_pready`` is low for several ``pclk`` cycles.
A window access waits while the core's sweep or map building holds the
memories.

Accesses that meet
------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A report and a pop for one T-CONT
     - They never overlap. Reports are held off from the cutoff until the map
       closes, and a report accepted earlier is processed before the first
       pop.
   * - The sweep and a report on one state word
     - They never overlap. A report accepted at the ``frame_sync`` edge or
       earlier is processed before the sweep, and later ones after it.
   * - The sweep or a report and the splitter on one state word
     - They never overlap, as above. State updates are atomic per T-CONT.
   * - An APB write to a configuration word during a map or a sweep
     - The write waits until the map or sweep is done. The map or sweep uses
       the old word.
   * - An APB write to a configuration word and a report for that T-CONT
     - The order is free: the report is processed with the old or the new
       word.
   * - Two sources at the root of the heap in one slot
     - The splitter first, then a report's insert, then the sweep's insert.
       Reports and the sweep insert nothing from the cutoff until the map
       closes and every entry put back is in the heap.
   * - An APB write to ``CTRL``, ``CUTOFF``, ``CAPACITY`` or ``START``
       during a frame
     - The new value acts from the cycle after the core takes it. A map
       under construction uses the values it read at its cutoff.
   * - Revision B0: a write of 1 to ``STATUS.LATE`` that takes effect in
       the cycle of a late pop
     - The flag stays set, so the pop is not lost (see `Late-grant flag`_).

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

The core returns to its reset state: registers take their reset values, the
heap is emptied, the map buffers are released, and the T-CONT state words are
cleared by a sweep of about 260 cycles after ``rst_n`` is released. During
reset and this sweep ``rpt_ready`` and ``map_valid`` are low and
``STATUS.INIT_DONE`` reads 0. ``frame_sync`` is ignored during reset and the
memory clear. A map that was being streamed is cut off, and
the framer must discard a map whose ``map_last`` it has not seen. The
configuration and the burst table keep their contents.

An APB access that is in flight when ``rst_n`` asserts, or that starts while
the core is in reset, is made by the core once it has left reset and cleared
its memories, and then completes. A write that the core had already made
before the reset is made again. Every write of this interface is
idempotent, so this is harmless. A read returns the value after the reset.
There is one exception. If the core had made the access and already lowered
its acknowledgement when ``rst_n`` asserted, which is a window of three to
four ``pclk`` cycles at the end of the transfer, the access completes with its
result from before the reset, and a write is then undone by the reset.

``presetn`` alone
~~~~~~~~~~~~~~~~~

The APB side returns to idle, and ``apb_pready`` is low while ``presetn`` is
asserted. The core and its streams are unaffected. A write whose setup phase
was sampled before ``presetn`` asserted is made in the core, although its
transfer never completes. The first access after ``presetn`` is released
waits until the core has finished with the abandoned one.

An access in the first cycle after either reset ends is served normally.

If ``rst_n`` and ``presetn`` assert together, an access in flight is
abandoned and its write may be lost.

Scan
----

With ``test_mode`` high the reset synchronizers' outputs are held inactive,
and ``scan_en`` high enables every clock gate and shifts the chains from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``. The chain lengths are given in the plan. Functional
behaviour requires ``scan_en`` and ``test_mode`` low.

Revision B0
-----------

Revision B0 changes two behaviours. Everything else is as in A0.

Minimum grant
~~~~~~~~~~~~~

Step 5 of map building reads: if ``avail`` < 1, or if ``request`` >
``avail`` and ``avail`` < 16, the entry is put back into the heap unchanged
and the map closes. A split therefore always grants at least 16 words.
Every other step is unchanged.

Late-grant flag
~~~~~~~~~~~~~~~

Bit 8 of ``STATUS`` is ``LATE`` (read, write 1 to clear, reset 0). It is
set by every entry popped from the heap whose deadline has passed, that is
whose ``now`` - ``deadline``, taken as a signed 12-bit number, is greater
than 0. ``now`` is the value of the frame in which the entry is popped. An
entry counts whatever step 1, 5 or 7 then does with it, and so does an
entry popped after the map has closed and put back. A write to ``STATUS``
with ``apb_pstrb[1]`` set and ``apb_pwdata[8]`` = 1 clears the flag. If a
late entry is popped in the cycle in which the clear takes effect, the flag
stays set, so no late entry is lost.

Revision C0
-----------

Revision C0 is revision B0 with a switch for the minimum grant. Everything
else, ``ID`` and ``STATUS.LATE`` included, is as in B0.

``CTRL`` bit 2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0004
     - ``CTRL``
     - RW
     - Bit 0 ``ENABLE``. Bit 1 ``POLL_ENABLE``. Bit 2 ``MIN_GRANT_OFF``.
       Bits 11:8 ``POLL_SHIFT`` (values above 10 act as 10). Reset 0.

``MIN_GRANT_OFF`` is written, like bits 0 and 1, by a write to ``CTRL``
with ``apb_pstrb[0]`` set, and keeps its value on a write with
``apb_pstrb[0]`` clear. It reads back as written. ``rst_n`` clears it;
``presetn`` alone leaves it as it is. On A0 and B0 the bit is reserved and
reads 0, so software tells C0 apart by writing 1 to it while ``ENABLE`` is
clear and reading it back. ``ID`` still reads 0xDBA5_0A00.

Step 5 of map building
~~~~~~~~~~~~~~~~~~~~~~

The splitter copies ``MIN_GRANT_OFF`` when it starts a map, together with
``CAPACITY`` and ``START``, and that copy decides step 5 for the whole map.

- With the copy clear (the reset value), step 5 is B0's: if ``avail`` < 1,
  or if ``request`` > ``avail`` and ``avail`` < 16, the entry is put back
  into the heap unchanged and the map closes. ``request`` is already
  min(``backlog``, ``credit``), so a request that fits in ``avail`` is
  granted whole whatever its size, also when fewer than 16 words are left.
- With the copy set, step 5 is A0's: only ``avail`` < 1 closes the map, and
  a split may grant fewer than 16 words.

Writes that meet a map
~~~~~~~~~~~~~~~~~~~~~~

The splitter starts a map, and reads ``CAPACITY``, ``START`` and
``MIN_GRANT_OFF``, two ``clk`` edges after the cutoff edge, or later while a
report accepted before the cutoff is still being processed. ``ENABLE`` is
read at the cutoff edge itself. A write to one of the three registers that
the core makes at the cutoff edge or at the next edge therefore acts on the
map of that cutoff, and a write made at the edge that starts the map, or
later, acts from the next map. The three are read at the same edge, so a
map never takes one of them from a write and the others from before it,
and the map under construction keeps its rule to the end. A skipped cutoff
starts no map and needs no rule.

Resets
~~~~~~

``rst_n`` alone clears ``MIN_GRANT_OFF`` with the other registers, so the
first map after it follows B0's rule. ``presetn`` alone leaves the bit
set or clear, and the core's maps go on under it. An access in the first
cycle after either reset ends is served normally, and reads the bit as
the reset left it.
