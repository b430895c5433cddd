====================================
Keelback-CMP interface specification
====================================

The Keelback-CMP cluster takes pages on one 128-bit AXI4-Stream and returns
them, compressed or stored, on another, both in the core clock domain, which
runs at 800 MHz or, in the 900 MHz speed grade, at 900 MHz.
A 32-bit register port in its own 100 MHz clock domain sets the cluster up and
reads its counters, and each domain has its own reset. The compressed format,
the engine's decisions and the page flow are given in the Keelback-CMP design
plan.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - core clock, 800 MHz, or 900 MHz in the 900 MHz grade
   * - ``rst_core_n``
     - in
     - asynchronous
     - core reset, active low
   * - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - ``clk_core``
     - input pages, 16 bytes a beat, byte 0 in bits 7 to 0
   * - ``s_axis_tready``
     - out
     - ``clk_core``
     - the cluster accepts the beat
   * - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser[2:0]``
     - out
     - ``clk_core``
     - output pages; ``tuser[1:0]`` is the form, ``tuser[2]`` the framing flag
   * - ``m_axis_tready``
     - in
     - ``clk_core``
     - the receiver accepts the beat
   * - ``clk_reg``
     - in
     -
     - register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - asynchronous
     - register port reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in[19:0]``
     - in
     - both
     - scan enable and chain inputs
   * - ``scan_out[19:0]``
     - out
     - both
     - chain outputs

Output forms
============

.. list-table::
   :header-rows: 1

   * - ``tuser[1:0]``
     - Form
     - Beats
   * - 0
     - compressed, verified on the first pass
     - packed length / 16, rounded up
   * - 1
     - recompressed, verified on the second pass after a mismatch
     - packed length / 16, rounded up
   * - 2
     - stored: the page's 4,096 bytes as they arrived (padded if short)
     - 256

``m_axis_tlast`` marks the last beat of each page. ``m_axis_tkeep`` is all
ones on every beat except the last beat of form 0 and 1, where bit ``j`` is
set for each byte ``j`` below ``((L - 1) mod 16) + 1`` of a packed length
``L``. The bytes that ``m_axis_tkeep`` leaves out are zero.

Input flow
==========

The cluster numbers the pages that it frames from a core reset, so a page
whose extra beats are dropped counts once. Page ``k`` goes to page buffer
``(k / 4) mod 2`` of engine ``k mod 4``. A buffer is busy from its page's
first beat until the page has its verdict and waits for the emitter, or,
for a stored page, until the emitter has read it.

``s_axis_tready`` is low for a page's first beat while that page's buffer
is busy, and while a short page ahead of it is still being padded. It
rises at most two cycles after the buffer is free and the padding has
reached its last zero row, and then stays high to the page's last beat.
Beats that are dropped after a page without ``tlast`` are never held.

A short page is padded inside the cluster at one beat a cycle. With its
buffer free and no stall behind the input slice, a page of ``n`` beats ended
by ``tlast`` takes 257 cycles of the input, one more than a full page, and
the page behind it waits at the pins for ``257 - n`` cycles.

A page's latency runs from its first accepted beat to its last output beat,
less the cycles in which the sender pauses inside the page. It is at most
2,048 cycles (Keelback-CMP design plan, section Page buffers) when all of
these hold:

- ``m_axis_tready`` has stayed high since the cluster was last empty and
  stays high while the page is inside the cluster.
- No page before it had a mismatch, or the input has stood idle since the
  last such page until every engine finished its passes.
- ``COMPRESSED_LIMIT`` is at its reset value.

Each second pass on the page or on one of the seven pages before it adds up
to 1,124 cycles, or 1,380 where that page leaves stored. Each failed pass on
those pages whose error shows only at its end, because its stream parses to
its last byte, adds up to 434 cycles more, since its verdict waits for the
pass's remaining reference words (Keelback-CMP design plan, section Engine
pipeline).

Later pages have no latency bound while the input keeps its pace. The engine
of the second pass stays one pass behind, because its next page's buffer is
free at the page's verdict while its other buffer still waits for a pass,
and the pages that leave behind its pages wait for them. A pause of the input
lets the engine catch up. While the sender
waits at the pins, for a busy buffer or for padding, those cycles are not
part of the latency. With ``COMPRESSED_LIMIT`` raised to 0xFFF, a stream of
pages that each pack to 255 words is not bounded this way, because each
pass then waits for staging ring credit. Such a stream was measured at up to
2,413 cycles at 900 MHz, with every page compressed.

Register port
=============

The register port uses a four-phase level handshake in the ``clk_reg``
domain. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The cluster raises ``reg_ack``, with ``reg_rdata`` valid
on a read. The requester drops ``reg_req``, and the cluster then drops
``reg_ack``. A new request must wait until ``reg_ack`` is low. Addresses are
byte addresses of 32-bit registers. A read of an address that is not listed
returns zero, and a write to it has no effect. Bits that the table does not
list read as zero, and writes to them are ignored. No register has a read side
effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - ``clk_reg``
     - RO
     - 0x4B430001
     - block identifier (bits 31 to 16, 0x4B43) and version (bits 15 to 0,
       1 in the release, raised by each metal revision)
   * - 0x04
     - ``STATUS``
     - ``clk_reg``
     - RO
     - see text
     - bit 0: the core domain is in reset
   * - 0x10
     - ``CONTROL``
     - core
     - RW
     - 0
     - bit 0: store-all mode
   * - 0x14
     - ``INJECT``
     - core
     - RW
     - 0
     - bits 1:0 engine, bits 3:2 passes (0 none, 1, 2; 3 acts as 2), bits 5:4 byte mask
   * - 0x18
     - ``COMPRESSED_LIMIT``
     - core
     - RW
     - 0xE00
     - bits 11:0: the largest packed length in bytes that is kept compressed
   * - 0x20
     - ``PAGES_COMPRESSED``
     - core
     - RO, write clears
     - 0
     - pages emitted as form 0
   * - 0x24
     - ``PAGES_RECOMPRESSED``
     - core
     - RO, write clears
     - 0
     - pages emitted as form 1
   * - 0x28
     - ``PAGES_STORED``
     - core
     - RO, write clears
     - 0
     - pages emitted as form 2
   * - 0x2C
     - ``MISMATCHES``
     - core
     - RO, write clears
     - 0
     - verdicts with a mismatch
   * - 0x30
     - ``EXPANSIONS``
     - core
     - RO, write clears
     - 0
     - verdicts with an expansion
   * - 0x34
     - ``FRAMING_ERRORS``
     - core
     - RO, write clears
     - 0
     - pages flagged on ``tuser[2]``
   * - 0x38
     - ``DROPPED_LOOKUPS``
     - core
     - RO, write clears
     - 0
     - lookups dropped, all engines
   * - 0x3C
     - ``DROPPED_CANDIDATES``
     - core
     - RO, write clears
     - 0
     - candidates dropped, all engines
   * - 0x40
     - ``INPUT_STALLS``
     - core
     - RO, write clears
     - 0
     - cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
   * - 0x44
     - ``LOW_SAVINGS``
     - core
     - RO, write clears
     - 0
     - verdicts stored for too little saving

Counters are 32 bits wide and wrap. A counter shows an event from the second
core cycle after it, and a drop a few cycles later, once it has left its
engine. The page counters and ``FRAMING_ERRORS`` count a page when its last
beat leaves. ``MISMATCHES``, ``EXPANSIONS`` and ``LOW_SAVINGS`` count at the
verdict, before the page leaves.
The drop counters count every dropped lookup and candidate, also those of a
pass that a flush later abandons, so they match the reference model's counts
exactly only in traffic without a mismatch.

A page is kept compressed only if its packed length is at most
``COMPRESSED_LIMIT`` (3,584 bytes after reset, a saving of one eighth). Any
value from 0 to 4,095 is legal. The limit that applies to a page is the value
when its first beat is accepted, as for ``CONTROL`` bit 0. On a page's first
pass the verdict is decided in this order:

#. store-all mode set: form 2, and the page runs no pass
#. expansion (packed length 4,096 or more): form 2, counted in ``EXPANSIONS``
#. packed length over the limit: form 2, counted in ``LOW_SAVINGS``
#. match: form 0
#. mismatch: the page runs a second pass, counted in ``MISMATCHES``

A second pass decides in the same order, except that a match gives form 1 and
a mismatch gives form 2. A page over the limit therefore runs one pass only
and never counts in ``MISMATCHES``. ``LOW_SAVINGS`` counts the verdicts over
the limit but under 4,096 bytes, and an expansion counts in ``EXPANSIONS``
alone. With the limit at 4,095 a page is stored
exactly after an expansion or a second mismatch. The reset value keeps the
line rate on streams of pages that pack to more than 3,584 bytes, while a
higher limit can make such a stream wait for staging room.

``INJECT`` takes effect as the design plan's Injection section describes.
Its passes field reads back as zero once a page has taken the setting. A
write while a setting is still waiting replaces it.

Resets
======

Each reset pin is sampled by a two-flop synchronizer in its own clock domain,
so that domain's clock must run while its reset is applied. The ports behind a
pin are quiet from at most four cycles of its clock after the pin falls, and
the logic leaves reset as long after the pin rises.

Core reset
----------

While the core reset is in effect, the cluster is emptied. Pages in flight
are lost, every counter, ``CONTROL`` and ``INJECT`` return to zero, and
``COMPRESSED_LIMIT`` returns to 0xE00.
``s_axis_tready`` and ``m_axis_tvalid`` are low, and a request to a core
register is not acknowledged until the reset has ended. ``ID`` and ``STATUS``
answer throughout. ``STATUS`` bit 0 follows the core's reset through two
``clk_reg`` flops, so it is set within three ``clk_reg`` cycles of the core
reset taking effect and clears within three of its end. After
``rst_core_n`` rises, ``s_axis_tready`` stays low for at least two
``clk_core`` cycles and is high within eight. ``INPUT_STALLS`` counts stall
cycles from the cycle in which the core leaves reset.

Register reset
--------------

While the register reset is in effect, ``reg_ack`` is low and no request is
taken. The handshake with the core returns to idle, and the core, its pages,
counters and configuration are untouched. A request that was in flight is
dropped, and a write in it may or may not have taken effect. A request whose
``reg_req`` is still high when the reset ends is served again from the start,
so such a write can take effect twice. The first read of ``STATUS`` after a
register reset already shows the core's reset state.

Minimum lengths
---------------

Hold each reset pin low for at least the minimum below. The pin must cover
one sample that metastability can lose, and then what the synchronized reset
must clear. For the core reset the two requirements after the first row run
side by side, so the longer one counts. For the register reset the steps
follow each other, and the last one runs while the synchronizer still holds
the reset after the pin has risen. The tables count ``clk_core`` at 800 MHz.
At 900 MHz the core reset's handshake requirement still takes 40 ns, which
is 36 ``clk_core`` cycles, so its minimum is 37 cycles (41.1 ns), and the
register reset's minimum stays 40 ns (36 ``clk_core`` cycles).

.. list-table:: ``rst_core_n``
   :header-rows: 1

   * - Requirement
     - ``clk_core`` cycles
     - ``clk_reg`` cycles
     - ns
   * - first sample of the pin, which can be lost
     - 1
     -
     - 1.25
   * - reset pipeline: the engines take the reset one register stage later,
       and the cluster's registers on the engine outputs must still be in
       reset when the engines' port registers and pipelines clear
     - 2
     -
     - 2.5
   * - register handshake: read data that the core acknowledged just before
       the reset must pass the register side's two-flop synchronizer (one
       sample can be lost) and be captured before the core can repeat the
       access
     - 32
     - 4
     - 40
   * - minimum
     - 33
     - 4.125
     - 41.25

.. list-table:: ``rst_reg_n``
   :header-rows: 1

   * - Requirement
     - ``clk_core`` cycles
     - ``clk_reg`` cycles
     - ns
   * - first sample of the pin, which can be lost
     - 8
     - 1
     - 10
   * - the reset synchronizer's two flops
     - 16
     - 2
     - 20
   * - the register side takes the reset and drops ``reg_ack`` and its request
       to the core, so that no acknowledge of an access from before the reset
       shows after the pin has risen
     - 8
     - 1
     - 10
   * - the core sees the request fall through its two-flop synchronizer,
       finishes an access under way and drops its acknowledge, so that the
       register side's acknowledge synchronizer samples a settled low when the
       reset ends (in the two cycles by which the synchronizer delays the
       reset's end)
     -
     -
     -
   * - minimum
     - 32
     - 4
     - 40

Requests that meet
==================

Where two requests can meet on one register or resource, the outcome is as
follows, or the order is free where the table says so.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a request to a core register during a core reset
     - It is acknowledged only after the reset has ended and is then served on
       the reset values. A read returns them, and a write takes effect.
   * - a request to a core register in flight when a core reset starts
     - A write may or may not take effect. A read returns the value from
       before or from after the reset.
   * - both resets together
     - Each reset must meet its own minimum, and they may overlap in any way
       and end in either order. The outcome is that of each alone, so the
       core is emptied and the handshake is idle. A request held across both is
       served once both have ended.
   * - an ``INJECT`` write while the named engine runs a pass
     - The passes under way and every page already assigned are not affected.
       The setting waits for the next page whose first beat is accepted after
       the write has taken effect.
   * - an ``INJECT`` write while an earlier setting waits
     - The new setting replaces the waiting one. If the write lands in the
       cycle in which a page takes the waiting setting, that page keeps the
       old setting and the new one waits for the next page.
   * - injection on a page that expands
     - The expansion decides. The page leaves as form 2 and counts in
       ``EXPANSIONS``, not in ``MISMATCHES``, and its setting is used up.
   * - injection on a page over the limit
     - The limit decides, with a count of one or two. The page leaves as form
       2 after its first pass and counts in ``LOW_SAVINGS``, not in
       ``MISMATCHES``, and its setting is used up.
   * - a mismatch on a page over the limit
     - The limit decides. The page runs no second pass, leaves as form 2 and
       counts in ``LOW_SAVINGS`` alone.
   * - ``CONTROL`` bit 0 changed mid-traffic
     - Each page is decided when its first beat is accepted, and the pages
       leave in arrival order whatever their treatment.
   * - ``COMPRESSED_LIMIT`` changed mid-traffic, raised or lowered
     - Each page keeps the limit in effect when its first beat was accepted,
       also for its second pass. A write during a page's arrival or passes
       applies from the next page whose first beat is accepted after the
       write has taken effect, and the pages leave in arrival order.
   * - a mismatch while the next pass runs
     - The later pass is abandoned and run again after the rerun, and the
       pages leave in arrival order. The later page's form comes from its own
       passes. An abandoned pass is not one of its page's passes, so a page
       that holds an injection setting carries the mask again on its next
       pass.
   * - ``s_axis_tlast`` before beat 256
     - The page ends at that beat, is padded with zero bytes, flagged on
       ``m_axis_tuser[2]`` and counted in ``FRAMING_ERRORS``. The next beat
       starts a new page.
   * - no ``s_axis_tlast`` by beat 256
     - The page ends at beat 256 and is flagged and counted. Later beats are
       accepted and dropped up to and including the next ``s_axis_tlast``.
       When a sender leaves out a single ``s_axis_tlast``, the whole page
       after it is therefore dropped, and only the page before it is counted.
   * - a write to a counter in the cycle in which it counts
     - The counter restarts from that cycle's events, so no event is lost or
       counted twice.
   * - a read of a counter in the cycle in which it counts
     - The order is free. The read returns the value from before or from
       after that cycle's events.
