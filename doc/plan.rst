========================
Keelback-CMP design plan
========================

Keelback-CMP compresses 4 KB pages in line and proves every compressed page by
decompressing it again before it leaves. Pages arrive on a 128-bit AXI4-Stream
at one beat per cycle of the core clock, 800 MHz or, in the second speed
grade, 900 MHz. The cluster spreads them round-robin over four LZ engines and
emits them in arrival order on a second 128-bit stream, each page marked as
compressed, recompressed or stored. The
block is built on ASAP7 with the restricted cell list and is hardened in two
levels: the engine (``cmp_engine``, placed four times) and the cluster top
(``cmp_cluster``), which holds the page buffers, the staging buffers and the
register port.

This document is the specification. The ports, registers, resets and the
token format as seen from outside are in the Keelback-CMP interface
specification. Figures that come from a run name that run.

Names
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``cmp_cluster``, configurations ``signoff/cluster.toml`` (800 MHz) and ``signoff/cluster_900.toml`` (900 MHz)
   * - Partition
     - ``cmp_engine``, instances ``u_engine0`` to ``u_engine3``, configurations ``signoff/engine.toml`` and ``signoff/engine_900.toml``
   * - Core clock
     - ``clk_core``, 1.25 ns, or 1.111 ns in the 900 MHz grade
   * - Register clock
     - ``clk_reg``, 10 ns, asynchronous to ``clk_core``
   * - Resets
     - ``rst_core_n``, ``rst_reg_n``, active low, asynchronous at the pins
   * - Modes
     - ``func``, and ``shift`` (``scan_en`` at 1, both clocks at 10 ns)
   * - Sizing parameter
     - ``CANDIDATES``, candidates per hash bucket (1, 2 or 4)

Terms
=====

A page is 4,096 bytes, numbered 0 to 4095 in stream order (byte 0 of a beat
is ``tdata[7:0]``). The engine works on *groups* of four positions. Group
``g`` (0 to 1023) holds positions ``4g`` to ``4g+3``, and the position
``4g+i`` is *lane* ``i`` of the group. A *pass* is one run of a page through
an engine: one compress stream and one reference stream of the same page.
The *window* of a page is its bytes stored by 8-byte word: word ``w`` holds
bytes ``8w`` to ``8w+7``, and lies in bank ``w[1:0]`` at row ``w[8:2]``.

Compressed format
=================

A compressed page is a sequence of tokens, byte aligned, that rebuilds
exactly 4,096 bytes. There is no header and no end marker.

.. list-table::
   :header-rows: 1

   * - Token
     - Bytes
     - Meaning
   * - Literal
     - ``0000nnnn``, then ``n+1`` literal bytes
     - copies 1 to 16 bytes from the stream
   * - Short match
     - ``1lllhhhh``, ``oooooooo`` with ``lll`` from 0 to 6
     - length ``lll+4`` (4 to 10), offset ``{hhhh, oooooooo}``
   * - Long match
     - ``1111hhhh``, ``oooooooo``, ``mmmmmmmm``
     - length ``m+11`` (11 to 259; ``m`` at most 248), offset ``{hhhh, oooooooo}``

A match copies ``length`` bytes, one at a time, from ``offset`` bytes back in
the rebuilt page, so an offset below the length repeats bytes. A decoder
rejects a literal header whose bits 6 to 4 are not zero, an offset of zero,
an offset larger than the bytes already rebuilt, a long match with ``m`` over
248, a token that would pass byte 4096, and a stream that ends before byte
4096 or goes on after it.

A page of zeros, for example, packs to 83 bytes: a literal of four bytes
(``03 00 00 00 00``), then fifteen times a long match of 259 bytes at offset 4
followed by a literal of one byte (``f0 04 f8 00 00``), and a last long match
of 192 bytes (``f0 04 b5``). The offset is 4 and not 1 because all four lanes
of a zero group hash to one bank, so only lane 0 of each group is looked up
and inserted.

Engine algorithm
================

The engine's output is a function of the page's bytes alone. Every decision
for group ``g`` depends only on the bytes of the page and on the decisions for
groups before ``g``. Empty cycles between groups, stalls and the timing of
the streams change nothing, so the reference model predicts the packed
output, the verdict and the drop counts exactly. This section gives the
result that the pipeline must produce, and the Engine pipeline section below
describes its stages.

Hash
----

For each lane ``i`` of group ``g`` with position ``p = 4g+i`` at most 4092,
take the four bytes ``p`` to ``p+3`` as a little-endian word
``x = b[p] | b[p+1] << 8 | b[p+2] << 16 | b[p+3] << 24`` and mix it as

``m = x ^ rotl(x, 13) ^ rotl(x, 22)``

where ``rotl`` rotates a 32-bit word left. The bucket is ``m[8:0]``, its bank
``m[1:0]`` and its row ``m[8:2]``. The tag is the next ``T`` bits,
``m[8+T:9]``. Positions 4093 to 4095 have no lookup and never start a match.

Buckets
-------

A bucket is one 64-bit word of a hash bank and holds ``CANDIDATES`` (``C``)
entries of ``E = 64 / C`` bits. Entry ``s`` lies at bits ``E*s`` to
``E*s+E-1`` and holds the position in its low 12 bits and the tag above it,
so ``T = min(E-12, 23)`` (20 bits for ``C`` = 2). Entry 0 is the newest. A
valid bit for every entry of every bucket is kept in flip-flops, and all of
them are cleared before the first group of each pass.

Lookup and insert
-----------------

The four lanes of a group contend for the four hash banks. Each bank serves
the lowest lane that wants it. A lane that loses is a *dropped lookup*: it
neither reads nor updates its bucket, so it has no candidates. A lane that
wins reads the bucket as it stands after every earlier group, then writes it
back with its own entry ``{tag, p}`` in slot 0, the old entries moved one slot
up, and the oldest lost. The valid bits move the same way, with slot 0
valid. Two lanes of one group never share a bank, so never a bucket.

Candidates
----------

An entry of a looked-up bucket is a candidate of its lane when its valid bit
is set, its tag equals the lane's tag, and its position ``q`` is below ``p``.

Window reads
------------

The window banks hold every byte of the groups before ``g`` when group ``g``
reads them. Bytes at positions ``4g`` and later come from the engine's own
registers, never from a window bank, so bytes left from an earlier page never
reach a decision.

A candidate at ``q`` needs the window words that hold its bytes ``q`` to
``q+7`` below position ``4g``: always word ``q >> 3``, and also the next
word when ``q`` is not a multiple of 8 and that word starts below ``4g``.

Each bank returns one word per group. The words are granted in this order:

#. the extension words of a running match (see Select), which always get
   their banks;
#. the candidates, lane 0 first, and within a lane entry 0 first.

A candidate is granted when every word that it needs is either already
granted (the same word, which is then shared) or lies in a bank that is still
free. Otherwise it is a *dropped candidate* and reserves nothing.

Compare
-------

A granted candidate is compared with its lane byte by byte, from ``q`` against
``p`` onwards, for at most 8 bytes. Its length is the number of leading equal
bytes, limited so that ``p + length`` is at most 4096. A candidate is usable
when its length is at least 4. A lane's best candidate is the usable one with
the largest length, and of those the largest ``q`` (the nearest).

Select
------

Select runs once for each group in order, and keeps the latest match: its
start ``pm``, offset ``d`` (``pm - q``), its length ``L`` so far, and whether it
is *running*. The match covers positions ``pm`` to ``pm+L-1``.

#. Extend. If the match is running and ``pm+L`` is below ``4g+4``, it is
   compared further, byte ``t = pm+L`` against byte ``t-d``, one byte at a
   time up to position ``4g+3``. Each equal byte adds one to ``L``. The match
   stops running at the first unequal byte, when ``L`` reaches 259, or when
   ``pm+L`` reaches 4096.
#. Start. Positions of the group that the match does not cover are taken in
   order. The first of them whose lane has a best candidate starts a new
   match with that candidate's length and offset. The positions before it
   are literals. If no such lane exists, every uncovered position is a
   literal. A new match runs when its length is 8 and ``p+8`` is below 4096.
#. A match that has stopped running is final and goes to the packer.

A new match always covers the rest of its group, so a group starts at most
one match. It can send two matches to the packer: a running match that stops in
the group, and a new match shorter than 8 bytes, which is final at once. A running match needs extension bytes only
from the group after the next one onward, because its 8 compared bytes cover
the next group. The extension words for group ``g`` are those that hold the
bytes ``4g-d`` to ``4g+3-d`` below position ``4g``, and they are read when the
match was running after the select of group ``g-2`` and ``pm+L`` was then
below ``4g+4``. Words read for a match that stopped in group ``g-1`` are not
used, and their banks are lost to the candidates of group ``g``.

Pack
----

Literals collect into one open literal token. The token is closed when it
holds 16 bytes, when a match starts, and after the last group. A final match
is written as a short match when its length is 10 or less and as a long match
otherwise. The packed stream is the tokens in position order. Its length in
bytes is the packed length. When the packed length reaches 4096 the page has
*expanded*: the packer stops writing words to the cluster and the page will
be stored.

Verdict
-------

The decompressor rebuilds the page from the packed stream and compares every
byte with the reference stream. The verdict of a pass is:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Condition
   * - expand
     - the packed length reached 4096
   * - match
     - not expanded, the stream decodes without error (see Compressed format)
       to exactly the 4,096 reference bytes
   * - mismatch
     - any other case

The injection setting of a pass flips bit 0 of packed byte 0, of packed byte
1, or of both, at the decompressor's input only, so a pass with injection
ends in a mismatch.

Engine pipeline
===============

Each engine takes one group per cycle. Every stage handles one group per
cycle, and the pipeline stalls as a whole only when the packer has no ring
credit for a word it must send, or when the decompressor's token queue
cannot take the next group's bytes. A stall holds the window and hash banks'
read data in flip-flops. When no group is waiting at the intake an empty
group passes down the pipeline, so the tail of a page drains without the next
page.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - intake
     - ``eng_intake``
     - skid buffers on ``cmp_`` and ``ref_``, position counter, 8-byte lookahead
   * - hash
     - ``eng_hash``
     - four bucket and tag computations
   * - lookup
     - ``eng_bucket``
     - bank arbitration, bucket reads, write-back one cycle later with a
       bypass for a bucket written by the group before, valid bits
   * - fetch
     - ``eng_fetch``
     - candidate checks, word requests and grants, window bank addresses,
       and the window write of the group's own 4 bytes in the same cycle
   * - compare and select
     - ``eng_compare``, ``eng_select``
     - window read, byte rotation, 8-byte compare, per-lane best, greedy
       select and extension, in one cycle
   * - pack
     - ``eng_packer``
     - tokens into 16-byte words for ``pk_``, the same bytes to the
       decompressor as each token is packed, packed length
   * - decompress
     - ``eng_decomp``
     - token queue, parse, rebuild up to 8 bytes per cycle into its own
       window, compare with the reference stream
   * - control
     - ``eng_ctrl``
     - pass start and tag, flush, verdict, injection, event counts

The window write of group ``g`` and the window reads of group ``g`` happen in
the same cycle, so the reads of group ``g+1`` one cycle later find every byte
below ``4(g+1)``. The next page's first group writes the window only after the
last group of the page before has read it.

The select of group ``g`` is registered at the end of its cycle, and the fetch
of group ``g+2`` uses it in the next cycle for the extension words. With an
empty group between, the fetch still uses the state after group ``g-2``,
which the engine keeps, so empty cycles do not change the grants.

The decompressor is not stalled by the compressor. It drains its token queue
while the compressor waits for credit, so the verdict of the page before,
which frees ring words, always comes. It rebuilds up to 8 bytes per cycle
from an 8-byte reference stream, and its overlap loop closes in one cycle:
from its output register through a distance-selected byte replicate, the
literal and copy merge and a bypass-or-window select, back to that register.
Copies from bytes that its window cannot return yet come from the bypass. A
token's bytes leave that register at most 5 cycles after the parser takes
the token from the head of the queue. The queue holds at least 160 bytes,
enough for the tokens that arrive while a 259-byte match is rebuilt.

Each cycle the decompressor cuts one operation of up to 8 bytes from its
rebuild position, which may run on into the next output word. An operation
holds at most one copy from more than 16 bytes back, so its window reads are
at most two neighbouring words in two banks, and it never waits for a bank.
Back-to-back 4-byte matches are therefore rebuilt at one copy per cycle
wherever their sources lie, and one-literal tokens alternating with 4-byte
matches at two tokens per cycle. The parser takes a token only when the
tokens it already holds need three cuts or fewer (a token of ``n`` bytes
needs ``ceil(n/8)``), which gives the 5-cycle bound.

Two token sequences set the decompressor's worst case, and the compressor
never stalls on a full token queue for either:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Tokens a cycle
     - Copies a cycle
     - Window reads a bank and cycle
   * - one-literal tokens and 4-byte matches, alternating
     - 1.6
     - 0.8
     - at most 1
   * - back-to-back 4-byte matches, every source in one bank (or one pair
       of banks for copies that span two words)
     - 1.0
     - 1.0, with no idle cycle between copies
     - 1 in that bank (or in each bank of the pair)

The bound is counted from the parser, because a token behind a 259-byte match
waits in the queue about 32 cycles while that match is rebuilt, whatever the
queue does. It holds with every cycle counted, because the rebuild does not
wait for the reference stream. Each finished word and each end record goes
into a word queue of 4 entries, and only the compare at the queue's head
waits for a reference word, so the verdict waits and the output register and
the window writes do not. The rebuild waits only while that queue is full,
counting the entry that the compare frees in the same cycle. The queue is
sized so that the rebuild never waits while the reference stream keeps the
lag rule of the Engine ports table, which the cluster meets by design.

Reference lag
-------------

The page buffer meets the lag rule of the ``ref_`` row with 16 cycles to
spare. A free reference reader starts with the pass, in the cycle in which it
sends compress word 0, so reference word 0 reaches the port 3 cycles after
``ctl_start`` and 2 cycles after compress word 1. A reader that still sends
the previous page's words starts right after that page's last word, and every
word before it is an owed word of that page. The reader keeps two 128-bit
rows ahead and sends the first word of a landing row straight from the macro,
so it gives one word a cycle with no cycle to spare. Its reads share the
page's macro with the compress reads, and the reference read goes first. A
compress row is read at most once in four cycles and lands one cycle before
the compress stream needs it, so a compress read can wait one cycle. The
reference reader asks in two cycles running only at its pass's start, while
the compress reader still holds both rows of that page, so no compress read
waits twice and the compress stream never pauses. The fill never writes a
buffer that is being read, and raw reads come last. Once a pass's first
reference word is out, the page buffer therefore offers a word in every cycle
that ``ref_ready`` allows, and the next pass's words follow without a gap.

The queue size follows from the rule. A finished word enters the queue from
the history register one cycle after its rebuild and is compared one cycle
later at the earliest, and a reference word is compared two cycles after the
port offers it at the earliest. A word whose reference arrives just in time
therefore takes 1 entry at the room check, besides the one that the rebuild
adds. A finished word leaves the rebuild at least 14 cycles after the engine
accepted the compress word with its last byte: 5 cycles to the intake's
group register (the input register, the skid buffer and two lookahead words),
5 through hash, lookup, fetch, select and the packer, and 4 through the
parser, the cut, the address stage and the rebuild. A reference word offered
at the rule's limit is thus at most 4 cycles late for its word. Words finish
no faster than their compress words arrive, two cycles a word, so behind it
wait at most one more word and the end record between two passes, 3 entries
in all.

Words finish one a cycle only in a burst behind a long match, and the words
of a burst are owed. The reference buffer takes 8 words and holds ``ref_ready``
high while at most 3 of them are taken, and its ready reaches the next push
through 5 registers. When a burst starts on a full buffer, the buffer can run
dry for at most 2 cycles before the pushes come back, and after that its count
cannot climb back to 4 while the compare takes a word every cycle. A burst
therefore adds at most 2 entries to the 1, once. The two cases do not add up,
because the compare takes the words in order and each late reference word
moves the compares behind it only to the later of the two. The queue needs 4
entries, and each 2 cycles of lag beyond 18 would need one more.

A failed pass is the exception, because its verdict waits for all of its
remaining reference words, up to 512. The parser therefore takes no token
from the end record of a failed pass until that pass's verdict, so the next
pass's tokens wait in the token queue, where no bound applies. In the cluster
the reference words of a failed pass drain at up to one word a cycle while
the compressor still sends the rest of the pass at 4 bytes a cycle, so the
wait is over before the next pass's tokens arrive when the error shows early
in the pass, and the verdict still comes within 100 cycles of the pass end.
An injected pass whose flipped header still parses to its end shows the
error only at its end record (a stream that ends inside a token or before
byte 4096). Once the end record has reached the compare, the compare takes
every reference word that the rebuild has not checked, up to 512, at one a
cycle. The end record's way to the compare and the verdict's way back to the
cluster take about 22 cycles after the pass's last group, so such a verdict
comes up to 534 cycles after the pass end. The next pass waits for it in the
token queue, which can stall the compressor (design review finding D2,
open).

The testbench checks in every run that every token's first bytes are in the
output register at most 5 cycles after the parser takes it, and that the
compressor never stalls on a full token queue. The stall check leaves out
the stalls of an injected pass, from its first bytes in the queue to its last
chunk, because a flipped byte can turn its tokens into a stream that the
compressor never produces and that the decompressor rebuilds far slower than
it arrives. The decompressor's unit bench and the engine's unit bench also
fail if the rebuild waits for room in the word queue, and print the longest
bound and the word queue use of each run. The engine's unit bench keeps its
reference stream within the lag rule, with idle cycles in 10% of the cycles
and each pass's stream up to 2,000 cycles late, and with every word held
back to the limit. The engine asserts the rule at its ``ref_`` input
(``reference_lag``), so a stream that breaks it is reported as such before
any token misses the bound.

Engine ports
============

Every engine port is registered on both sides of the boundary, so a path
across it is flop, wire and flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - clock and synchronous reset, active low; hold ``rst_n`` low for at
       least 1 ``clk_core`` cycle, since the engine registers it once and every
       control register behind that register clears on the next edge
   * - ``cmp_data[31:0]``, ``cmp_valid``, ``cmp_last``
     - in
     - compress stream, group ``g`` in one word (byte ``4g`` in bits 7 to 0), ``cmp_last`` with group 1023
   * - ``cmp_ready``
     - out
     - the engine can take words; the cluster stops within two cycles of it falling
   * - ``ref_data[63:0]``, ``ref_valid``, ``ref_last``
     - in
     - reference stream, 8 bytes a word, ``ref_last`` with word 511; word ``k`` is owed 18 cycles after the engine accepts compress word ``2k+1``, and while a word is owed one must be offered in every cycle after two cycles of ``ref_ready`` (section Reference lag)
   * - ``ref_ready``
     - out
     - as ``cmp_ready``
   * - ``pk_data[127:0]``, ``pk_valid``, ``pk_last``, ``pk_bytes[4:0]``, ``pk_pass[1:0]``
     - out
     - packed words of a pass, byte 0 in bits 7 to 0; ``pk_bytes`` is 16 except on a pass's last word (1 to 16), whose bytes above ``pk_bytes`` may hold any value; ``pk_last`` on the last word; at most ``(L + 8) / 3`` words (rounded down) in any ``L`` consecutive cycles (section Staging rings)
   * - ``pk_credit``
     - in
     - one pulse for each ring word freed
   * - ``vd_valid``, ``vd_match``, ``vd_expand``, ``vd_length[12:0]``, ``vd_pass[1:0]``
     - out
     - one verdict for each pass, after the pass's last word; ``vd_length`` is the packed length, at most 4096
   * - ``vd_flushed``
     - out
     - one pulse when a flush is complete
   * - ``ctl_start``, ``ctl_inject[1:0]``
     - in
     - one pulse before or with a pass's first words; ``ctl_inject`` is sampled with it (bit 0 flips packed byte 0, bit 1 packed byte 1)
   * - ``ctl_flush``
     - in
     - one pulse; the engine abandons every pass under way
   * - ``ev_lookup_drop[1:0]``, ``ev_candidate_drop[4:0]``
     - out
     - the number of lookups and candidates dropped in this cycle
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains, stitched after placement

Passes and tags
---------------

The engine counts ``ctl_start`` pulses in a two-bit pass tag, and every word
and verdict of a pass carries its tag. The first pass after reset carries
tag 1. Passes follow each other without a gap:
the cluster sends the next ``ctl_start`` and the next page's words as soon as
the previous compress stream has ended, so the compressor can run pass
``n+1`` while the decompressor still checks pass ``n``.

Credits
-------

The engine may send a ``pk_`` word only with a credit. It starts with 256
credits after reset, spends one for each word and gains one for each
``pk_credit`` pulse. An expanded pass sends its 255 words below byte 4080,
the last without ``pk_last``.

Flush
-----

The cluster sends ``ctl_flush`` in the same cycle as it stops both streams.
The engine then drops every word that it has received, every group in its
pipeline and every token in its queue, and clears its reference stream. It
sends no further word or verdict of the abandoned passes, and raises
``vd_flushed`` once for one cycle when it is empty. Words that were already
on their way arrive at the cluster before ``vd_flushed``. The pass tag is not
reset, so the next ``ctl_start`` opens a new tag.

Cluster page flow
=================

Page ``k`` goes to engine ``k mod 4``, into that engine's page buffer
``(k / 4) mod 2``. Each buffer is one 256x128 single-port macro. The input
stalls only when the buffer for the next page still holds an unfinished page,
so pages stay in order without a reorder buffer. A buffer counts as
unfinished until its page has its verdict and has entered the engine's queue
of four finished pages that wait for the emitter, so with the output held the
input also stalls once that queue is full. The input slice holds
``s_axis_tready`` low for a page's first beat until that page's buffer is
free, so a page that waits for its buffer waits at the pins and not in the
slice. The hold reads the buffer's state a cycle ahead, which costs two
cycles a page only when the buffer was still busy. A first beat is also held
while a short page ahead of it is padded, up to the padding's last zero row,
so it never waits in the slice behind the zero rows either. This costs one
input cycle for each short page. A page is streamed to its
engine only after it has fully arrived, and the compress stream never pauses
inside a page except for ``cmp_ready``.

Framing
-------

A page ends at ``tlast`` or at beat 256, whichever comes first. A page with
``tlast`` before beat 256 is padded with zero bytes to 4 KB. After a page that
reached beat 256 without ``tlast``, further beats are dropped up to and
including the next ``tlast``. Both kinds of page are flagged on
``m_axis_tuser[2]`` and counted as framing errors.

Staging rings
-------------

Each engine's staging ring is 256 words, interleaved by word address between
its own staging macro and its partner's across the centre column (engines 0
and 1 share two macros, and 2 and 3). Even words of engine ``e``'s ring lie in
its own macro and odd words in its partner's. The emitter's read of a ring
word is taken in the cycle in which it asks, so a page leaves at one beat per
cycle. Words from the engines wait in a write queue of 4 entries in front of
each macro and are written in the cycles without a read. A word can be
written from the cycle after it arrives, and its entry is counted until the
cycle of its write has ended.

Within a page the emitter reads each macro at most every second cycle. It
reads one macro in two consecutive cycles only where a page of one partner
follows a page of the other, and pages of the other two engines come between
two such switches. In any ``k`` consecutive cycles a macro is therefore read
at most ``k / 2 + 1`` times (rounded down), which leaves at least
``(k + 1) / 2 - 1`` cycles (rounded down) for writes. Each engine sends at
most ``(L + 8) / 3`` words (rounded down) in any ``L`` consecutive cycles
(section Engine ports), and only every second word of a ring reaches one
macro, since a rollback moves the write pointer back only after the engine
has flushed, long before its next word. Over any ``L`` cycles the queue thus holds at most the words that both
partners send into the macro, less the cycles for writes among the ``L - 2``
between the first and the last:

.. list-table::
   :header-rows: 1

   * - Cycles ``L``
     - Words of one engine
     - Words into the macro
     - Cycles for writes
     - Entries
   * - 3 or 4
     - 3 or 4
     - 4
     - 0
     - 4
   * - 5 or 6
     - 4
     - 4
     - 1
     - 3
   * - 7 or 8
     - 5
     - 6
     - 2
     - 4
   * - 9 to 12
     - 5 or 6
     - 6
     - 3 or 4
     - 3 or fewer
   * - 13 or more
     - 7 or more
     - 8 or more
     - 5 or more
     - 3 or fewer

The words into a macro grow by 2 in 6 cycles beyond that, and the cycles for
writes by 3, so 4 entries hold every case, with none to spare. The staging
ring's unit bench reaches all 4.

The packer keeps to that spacing because it sends a word only when 17 bytes
wait or its pass has ended, holds at most 48 bytes and takes at most 20 a
cycle, and because a 17-byte literal token takes 16 literals, at most 4 a
group. The densest runs come at a pass end, whose padded last word leaves
without a byte behind it: 4 words in 4 cycles, 5 in 7 and 6 in 10.
``scripts/stage_queue_bound.py`` finds these figures by a search over every
state of the packer's assembly register and of the token format for windows
of up to 40 cycles, bounds longer windows by the packer's worst output rate of
4.25 bytes a cycle, and repeats the queue's bound by a search over both
partners' words and the emitter's reads. The packer's ``word_spacing``
assertion checks the rule in every simulation.

A row is never read while its write still waits, because the words of a page
are written before its verdict lets the emitter read them. A word enters the
queue 2 cycles after the packer sends it. The page's verdict takes at least 6
cycles from there to the emitter's first read (through the pack result, the
verdict registers on both sides of the engine's boundary, the page queue and
the emitter's start), and a compressed page holds at least 4 words
(53 bytes, a 4-byte literal token and 16 long matches), so the page's last
word is read at least 9 cycles after it entered the queue. The search above
finds every entry issued within 7 cycles of entering, and its write ends in
the cycle after, so the row is written by then.

The ring keeps a write pointer and a free pointer. The cluster returns a
credit to the engine only when the free pointer moves, and the free pointer
moves strictly in ring order: over a page's words as the emitter reads them,
and over the words of a discarded page (expanded, or stored after a second
mismatch, or over the compressed limit) only once every older page's words
have been freed. A discarded page in the middle of the ring therefore never
lets a later page overwrite an older page that is still waiting to be
emitted.

The ring takes a pass's words only up to the compressed limit (see
Compressed limit). A page within the limit needs at most ``ceil(L / 16)``
words for a limit of ``L`` bytes, so once a pass has sent more, the page will
be stored. Its later words are not written, and their credit goes back to the
engine at once, as for the words of an abandoned pass. The staging ring's unit
bench checks this stop for capacities of 0 to 256 words
(``make -C tests/unit/stage test``), since the page's verdict stores it
either way and the cluster's testbench cannot see the dropped words.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Verdict
     - Result
   * - expand
     - the ring words are discarded and the page is emitted from its page
       buffer as form 2
   * - over the limit (packed length above the compressed limit, not expanded)
     - as expand, counted as a page stored for too little saving
   * - match
     - emitted from the staging ring as form 0, or form 1 after a mismatch
   * - first mismatch
     - the cluster flushes the engine, waits for ``vd_flushed``, moves the
       write pointer back over the words of every abandoned pass (they are
       the newest in the ring) and returns one credit for each of those
       words, and runs the page again, then the pages after it
   * - second mismatch
     - the ring words are discarded and the page is emitted raw as form 2

The rows are taken in the order of the table. An expansion or a packed
length over the limit decides the page whatever its check gives, so such a
page is never run again and its mismatch is not counted. Words that arrive
with the tag of an abandoned pass are not written, and their credit is
returned at once. A page buffer is released after the verdict for a page
emitted from the ring, and after emission for a stored one.

Compressed limit
----------------

A page is kept compressed only if its packed length is at most the
compressed limit, a field of the ``COMPRESSED_LIMIT`` register. It resets to
3,584 bytes (224 words) and can be set up to 4,095 bytes. A page takes the
limit that is set when its first beat is accepted. Expansion is the case of
a packed length of 4,096 bytes or more, so the limit includes it.

The reset value comes from the ring. A page's words are freed only as the
emitter reads them, so while the previous page waits for its verdict and its
turn at the output, the next pass of the same engine must find room behind
it. A matching pass has its verdict within 100 cycles of the pass end, and
in steady operation the emission of a page starts within 100 cycles of its
pass end too, since every page leaves in at most 256 cycles and the pass
ends of consecutive pages are 256 cycles apart. The packer's worst output
rate over any stretch is 4.25 bytes per cycle (a 16-byte literal token is
17 bytes), so
in those 100 cycles the next pass packs at most 425 bytes, which is 27 words.
A page may therefore use at most 256 - 27 = 229 words without ever holding
up the pass behind it. The limit is set to 224 words, a saving of one eighth,
which leaves 32 words and five words in hand for the write queue and the
credit return.

This is a deviation from the requirements, which store a page only after a
second mismatch or an expansion. Under that rule a page that packs to 3,700
bytes would leave compressed in 232 beats, and a long stream of pages that
pack to 225 to 255 words settles near 15.3 bytes per cycle, because each
pass behind such a page waits for its credit. The line rate, the
requirements' storage rule and one 256x128 staging macro per engine cannot
all hold. Holding the next pass's words in flip-flops instead would take 27
words of 128 bits, about 3,500 flops, for each engine, and the emitter would
read a page from two stores. The limit is therefore a register field. You can
set it to 4,095 bytes to store exactly the pages that the requirements store,
at the cost of the line rate on streams of nearly incompressible pages. The
design is correct at any setting, because the ring's credits bound every
write. Pages stored for too little saving and true expansions are counted
apart, in ``LOW_SAVINGS`` and ``EXPANSIONS``.

The emission bound of 100 cycles after the pass end holds in steady
operation. After a mismatch and rerun on one engine the spacing of pass ends
is lost for a while, and a pass may then wait for ring credit until it
returns. The testbench checks the bound on every page of the near-full
stream.

Store-all mode
--------------

A page whose first beat is accepted while store-all mode is set is not passed
to its engine. It is emitted from its page buffer as form 2 in its turn.

Injection
---------

The injection register names an engine, a count of one or two passes and a
byte mask. The setting is taken by the next page that is assigned to that
engine after the write and runs a pass (a store-all page does not take it),
and applies to that page alone: its first pass and,
with a count of two, its second pass carry the byte mask on ``ctl_inject``.
Passes of other pages are neither corrupted nor use up the count. With a
nonzero byte mask and a count of one the page leaves as form 1, and with a
count of two as form 2, unless a pass expands, which makes the page form 2
at once. A byte mask of 0 flips nothing, so the page takes the setting and
leaves as its passes decide. A pass that a flush abandons does not use up
the count.

Emitter
-------

The emitter takes pages strictly in arrival order. It waits for page ``k``'s
verdict (for a store-all page, only for its arrival) and sends the page at
one beat per cycle while ``m_axis_tready`` is high. Bytes of the last beat
that ``m_axis_tkeep`` leaves out are zero. ``m_axis_tuser[1:0]`` is
the form on every beat and ``m_axis_tuser[2]`` the framing flag.
``m_axis_tkeep`` is all ones except on the last beat of a compressed page,
where it marks the bytes of the packed length that fall in that beat.

Clocks and resets
=================

``clk_core`` clocks the four engines and all of the cluster except
``cl_regport``, which runs on ``clk_reg``. The two clocks are unrelated, and
only two things cross between them: the four-phase register handshake, whose
address, write data and read data are held stable while its request is up, and
the core's reset state for ``STATUS``. Each level that crosses passes a
two-flop synchronizer (``sync_bit``), and a held bus is read only after the
level that qualifies it has passed its synchronizer. One ``clk_core`` period
therefore bounds every crossing path in both directions, and no crossing path
has a hold check.

The clock trees use LVT buffers and inverters. Flops and clock gates are LVT
or RVT, since the SLVT ones are withdrawn. Register clock gates sit behind
``clock_gate`` (``ICGx1``, RVT) and each macro clock pin's gate behind
``macro_clock_gate`` (``ICGx5``, LVT). The test enable of both is
``scan_en``, so every gate is open in ``shift`` mode. A gate in front of
registers with a reset also opens while the reset is asserted, so that those
registers still take their reset value.

Macro clock advance
-------------------

The macros are clocked ahead of the flops that drive their inputs, so that
they meet their hold at FF without hold buffers, which would be needed on
some 140 inputs of each macro. A macro needs 50 ps of hold, or 55 ps with the
10% derate of its typical-only view, and the hold uncertainty adds 8 ps. An
LVT scan flop (``SDFHx1`` into 3 fF) gives its output about 38 ps after its
clock at FF, or 36 ps with the 5% early derate. The advance must therefore be at
least 27 ps at FF before any skew among the driving flops.

The advance is built from clock buffers, which at FF take about 0.6 of their
delay at SS (``BUFx12f`` 15 ps against 24 ps). It is set to 35 ps at FF,
which leaves 8 ps for skew and is about 60 ps at SS. Read paths out of the
macros gain the advance, and address and data paths into them lose it, as the
timing budget below counts.

Each macro clock pin is driven by its own gate (see Workload power), and the
tree's sink is then the gate's clock pin. The tree builder counts the delay
behind a gate when it balances, so the lead is still asked as a latency on the
macro pins, and the tree places the gate's clock pin ahead by the advance and
the gate's delay (about 55 ps at SS). A latency asked on the gate's clock pin
is not built, because that pin is not a register clock pin, and the first
trial lost the whole lead that way (run record *Power recovery*).

The tree leaves each gate's net to the macro alone. Built, that net got a
clock buffer behind the gate, and in the cluster the buffers farthest from
the clock root then led their registers by only 16.4 ps at FF. The layout
script therefore places each macro gate at its macro's clock pin (in the
cluster 5 um out from the buffer's pin edge and 5 um along it, clear of the
wires that leave its pins and of the gap to the next buffer), holds it at its
size, and takes the asked latency off the macro
pins after the tree, since the tree keeps a latency on a net that it leaves
out. The script checks the planned 35 ps at the macro pins themselves.
The engine asks 85 ps. Behind their gates the cluster's buffers spread
further from one build to the next (26.3 to 50.1 ps at FF for the farthest
when 90 ps were asked), so the cluster asks 100 ps, which gave 50.6 to
68.0 ps at FF. A tree can still hang a gate on a far leaf, and the cluster
then moves each gate whose macro is led by less than 45 ps at FF from its
leaf to the branch that feeds the leaf.

Engine clock balance
--------------------

Every engine port is registered on both sides of the boundary, and a
boundary path is flop, wire and flop with little delay, so its hold at FF
needs the engine's port registers and the cluster's clocked within 24 ps of
each other (see Timing budget). The engine's own tree adds its insertion
delay behind the engine's ``clk_core`` pin. The cluster's tree therefore
reaches each engine's clock pin earlier than the cluster's own registers by
that insertion delay. The engine's timing views give it at each corner as
the mean clock arrival at the engine's port registers, counted from its
``clk_core`` pin at the pin's slew, in a clock view written beside each
Liberty model. The cluster's layout script builds the tree, measures the
skew at both corners, and builds it again with each engine's pin led so that
the skew is of the same size at SS and FF, until the widest gap between two
port registers across a boundary is within 20 ps on the placement's
estimate. A tree built over the last one lands up to 14 ps away for the
same leads, so a first tree within the goal is kept.

The spare flops are left out of the tree while it is built, and each is
then hung on the nearest leaf of its clock that clocks neither an engine nor
an engine's port registers. On the port registers' leaves they made the
cluster's side of each boundary one buffer deeper, and the placement
estimate, on which the tree is balanced, reads that deep side further from
the routed delay than the engine pin's short branch. Every clock net on the
way from the root to an engine's pin or a port register, through a clock
gate as well, is kept free of spare flops, so that the spares' load moves
neither side of a boundary. A spare on the leaf that drove a gate in front
of port registers had moved them by up to 20 ps. Each spare flop joins the
leaf with the sink nearest to it when that sink is within 35 um, since a
spare far from every sink of its leaf had up to 106 ps of clock slew. A
group with no such leaf within reach, as in the strips beside the engines
where every leaf clocks port registers, gets a clock buffer of its own
(``BUFx4``, LVT) at the nearest branch above the leaves, which drives the
wire to the group, so that the branch carries one more input and no spare
loads a port register's leaf.
Last, the buffer that drives an engine's clock pin alone is sized for the
least skew at both corners on the placement's estimate.
The script checks after the tree that each engine's port registers and the
cluster's registers at that engine are clocked within 24 ps of each other at
FF and at SS, and stops when they are not. The placement's estimate can miss
the routed skew by several ps where the port registers spread over the die
(the engine's event registers stand at the register block), so the routed
ECO sizes each engine pin's buffer again on the extracted wires and routes
the nets of the resized and moved cells again. The finish stage checks the
24 ps once more. Paths from the cluster into an
engine then lose the skew that the late engine clock gave them for setup,
and paths out of an engine lose it for hold, so hold is read in both
directions at FF.

Resets
------

``rst_core_n`` and ``rst_reg_n`` each feed a ``reset_sync`` in their own
domain, two flops that sample the pin in both directions, because ASAP7's
scan flops have no asynchronous reset. The cluster's core logic takes the
synchronized core reset directly. Each engine takes it as ``rst_n`` from one
further register, which also cuts the reset's path across the die. Inside the
engine the reset then has the engine's share of a boundary path (see Timing
budget), and a tree of five levels of fanout eight, about 40 ps a level at
SS, reaches every control register in about 200 ps.

Every control register is reset synchronously. Datapath registers that travel
with a valid bit have no reset, and neither has the core's register read data,
which must stay stable through a core reset while the register side may still
capture it. Reset and crossing synchronizers stay out of the scan chains.

The chains are stitched after the first placement, in a serpentine over
bands 10 um high. In the cluster the flops behind each clock gate are kept
together in that order, because a link between two gates' branches meets
hold at FF only with buffers, and such links had taken most of the
cluster's hold buffers (run record *Padding hold and cluster scan chains by
gate*).

What each reset does at the ports, and each reset's minimum length, are given
in the Keelback-CMP interface specification, section Resets.

Floorplan
=========

Engine
------

The engine is a portrait rectangle of aspect ratio 1.6, sized for 56%
utilization (cells, taps and macros over the core) from its synthesized
netlist with every flop at its scan twin's size. For ``N`` cells of mean area
``a`` and the twelve 128x64 macros of area ``A_m`` each, the core is

``A = (N a + 12 A_m) / 0.56``, ``W = sqrt(A / 1.6)``, ``H = 1.6 W``

The requirements estimated 24,000 cells, which gives a core of about 89.7 um
by 143.5 um. Trial synthesis gave 34,088 cells with ``CANDIDATES`` at 1,
42,001 at 2 and 55,264 at 4, so the engine is built with 1, the value
nearest the estimate, and the netlist at the RTL freeze had 33,583 cells. The
planned size is therefore about 34,000 cells. With the twelve macros of 8.36 um by
33.6 um (280.9 um2) the core is 99.3 um by 158.8 um, and a margin of 1.08 um
on each side makes the outline 101.5 um by 161.0 um (16,319 um2). The engine
is held to that outline from the freeze on. Later changes may add about 3%
of cell area, which raises the starting utilization, and the die may not
pass 16,650 um2.

The macros stand in three columns of four, hash banks, compressor window and
decompressor window from west to east, each R0 with its pin edge facing west
onto its own logic band. The columns take 25.1 um of the width, so each band
is about 21 um wide. The four macros of a column take 134.4 um of the height,
which leaves about 1.8 um between macros and at the ends. Each band holds the
logic of the macros beside it, and the westmost band, behind the engine's
pins, also holds the intake, packer, control and the boundary registers.

The engine's 281 signal pins stand on M4 along the west edge, spread over the
84 um height of a spine macro group, so that each interface faces its own
macros in the spine. That is about 0.3 um, or six M4 tracks, for each pin.
Signal routing uses M1 to M6.

Cluster
-------

The engines stand in the four corners, the east pair R0 and the west pair MY,
so that every engine's pin edge faces the spine. The two engines on a side
face each other with their short edges, which carry no pins, so the channel
between them needs only 2.16 um (at most 10 um). The die's height is set by
the two engines on a side and that channel, so only the spine's width is
free.

The spine holds the twelve 256x128 macros (16.72 um by 84 um each) in four
columns of three, two columns on each side of a centre column. Each column
spans both engines of its side, and every macro's pin edge faces the centre
column. A side is, from the engine's pins towards the centre:

#. the boundary strip, which holds the cluster's port registers of both
   engines of that side;
#. the outer column, with its pins facing the band;
#. the band, which holds the logic on the outer column's pin side;
#. the inner column, with its pins facing the centre column.

The inner column holds the two staging buffers of its side at the heights of
their engines' pins, because their write queues (about 544 flops each) need
the centre column's rows. The page buffers take the outer column and the
middle row. The columns are read from south to north:

.. list-table::
   :header-rows: 1

   * - Column
     - South row
     - Middle row
     - North row
   * - inner
     - staging buffer of the south engine
     - page buffer 1 of the north engine
     - staging buffer of the north engine
   * - outer
     - page buffer 0 of the south engine
     - page buffer 1 of the south engine
     - page buffer 0 of the north engine

The three macros of a column take 3 x 84 um with two gaps of 3.5 um, 259 um
of the core's 324 um, stacked about the die's mid-height. That puts each
staging buffer 6 um off its engine's mid-height, within its engine's pin
span, and leaves end zones of 32.5 um at the south edge for the emitter, the
stream slices and the input stage, and at the north edge for the register
port. The rows in the gaps are cut, so that no cell stands between two
buffers of a column: from release 1.4 on, a staging ring's registers, a
spare group and their hold buffers against the engines' outputs crowded the
1.5 um of rows there and left gcell edges over capacity at global route.

Each zone's width is its halos plus its rows. Rows are cut 2 um from every
vertical macro and engine edge, so a zone of width W keeps W - 4 um of rows.
The widths were fixed on a placed trial of the floorplan, which gives the
fill of every zone by unit (``make zone-fill-cluster``):

.. list-table::
   :header-rows: 1

   * - Zone
     - Width
     - Rows
     - What it holds
     - Fill at placement
   * - boundary strip
     - 8 um
     - 4 um
     - the port registers of two engines, their inverters, the page and
       staging streams' last stages
     - 29%
   * - band
     - 10 um
     - 6 um
     - the pin logic of the outer column's three page buffers and part of the
       input bus
     - 56% to 57%
   * - centre column
     - 24 um
     - 20 um
     - the staging write queues, the inner column's pin logic, the input bus
       up the spine and the emitter's read buses down it
     - 46%

An 8 um band was tried first. Its cells filled it to 59.6%, the placement's
density target, and the global route after the clock tree then had two gcell
edges over their adjusted capacity, where the band's logic spilled round the
inner column's south end and in the centre column beside the middle row. At
10 um the band is as full as the centre column and every edge is within its
capacity. The strip keeps 8 um, since at 6 um (2 um of rows) the port
registers alone would fill 69% of it. The run record "Cluster area
recovery" gives the trial's fill by unit.

The spine is then 2 x (8 + 16.72 + 10 + 16.72) + 24 = 126.88 um wide, and
the die is 331.884 um by 326.160 um (108,247 um2), 1.6% under the 110,000 um2
goal. At the chip, clusters stand at multiples of 50 um, so the die takes a
350 um pitch with 18 um to spare. The spine's rows are 34.6% utilized at
placement, against 19.7% on the same basis in release 1.2.

M5 and M7 are vertical and M6 horizontal, so the nets that cross a column
from east to west use M6 above it. The inner columns carry the most: up to
544 nets cross the east inner column beside its middle macro, about 53% of
the roughly 1,020 M6 tracks over 84 um that the straps and the router's 10%
reserve leave. The outer columns carry at most 111.

The emitter and the stream slices stand in the south end zone, and the
register port in the north. The south edge carries the two streams,
``clk_core`` and ``rst_core_n`` (283 pins), and the north edge the register
port, ``clk_reg``, ``rst_reg_n`` and scan (118 pins), both within the spine's
126.9 um. Top signal routing uses M1 to M7.

Releases up to 1.2 stood the macros in four groups of three, side by side
beside each engine's pins, with a band of 8 um on the pin side of each of
the two outer macros. That spine was 172.3 um wide and its rows about 20%
utilized, and the die was 377.4 um by 326.2 um (123,077 um2).

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found
after the base masks needs new metal masks only. The spares stand in groups,
and each group holds what a small fix needs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each group
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
     - two, one
   * - two-input gates
     - ``NAND2x1`` (two), ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1``
     - seven
   * - complex gates
     - ``AOI21x1``, ``OAI21x1``, ``AO22x1`` (the 2:1 select)
     - three
   * - three-input gates
     - ``NAND3x1``, ``NOR3x1``
     - two
   * - the level's own most used gate
     - ``AO32x1`` in the engine, ``OAI22x1`` in the cluster
     - one
   * - flops
     - ``SDFHx1`` (the scan flop of the logic), ``DFFASRHQNx1`` (a reset
       flop), and in the cluster ``DFFHQNx1`` (the synchronizers' flop)
     - two, or three in the cluster
   * - ties
     - ``TIEHIx1``, ``TIELOx1``
     - two

A group is 20 cells in the engine and 21 in the cluster. Every spare is an
RVT cell of the restricted list at unit drive or above, so the spares lower
the SLVT share and add no withdrawn cell. The mix follows the levels' own
histograms. The engine's logic is mostly ``AO32``, inverters, buffers and
two-input gates besides its scan flops, and the cluster's is buffers,
inverters, ``OAI22`` and ``AO32`` besides its scan flops and ten ``DFFHQN``
synchronizer stages.

Every spare's instance name starts with ``spare_``, as
``spare_GROUP_KIND``, and each group's tie cells drive the nets
``spare_GROUP_one`` and ``spare_GROUP_zero``. Gate inputs are tied high and
low in turn, so that each tie cell drives about half the group. Flops have
their data, scan and enable inputs tied low and their set and reset inputs
tied high. Outputs are left open. The gates, ties and tie nets are
``dont_touch``, so that no repair, tree or timing ECO changes them. Spare
flops are left free, since the tree builder stops on a ``dont_touch`` sink.
Each spare flop takes its clock from the tree of the flops nearest it
(``clk_core``, or ``clk_reg`` beside the register port), in the cluster
through a buffer of its group's own where no free leaf is near (section
Engine clock balance), so that a used spare flop needs no new clock wiring. Spare flops join no scan chain, so
the chains and the shift figures are unchanged.

The groups are inserted by ``flow/spares.tcl`` in the placement stage,
after the scan stitch and the placement repairs and before detailed
placement, so that legalization and the clock tree see them. The placement
rule is that every placed standard cell lies within 25 um of a complete
group. The stage finds the row segments by query and takes a segment
narrower than 12 um as part of a strip or pin channel beside a macro. It
then covers the placed logic, each time taking the cell farthest from any
group:

#. a cell in a band gets a group at the centre of the cells around it that
   no group reaches yet;
#. a cell in a strip gets one group at the strip's mid-height, and once the
   strip has one, a group just beyond the strip's nearer end.

In the cluster every strip and band is also covered over its whole length,
because setup repair put buffers 28 um from the nearest group in a stretch
of strip beside ``u_engine0`` that held no logic at placement. Points every
2 um along each strip count as cells there, a strip's further groups stand
just short of the reach from the uncovered point towards the strip's middle,
and a band group whose centre falls over a macro stands at the cell that
asked for it, since it would otherwise legalize into the next band.

Groups whose every cell another group also reaches are then taken out.
Groups are added until they are 2% of the standard cells, where the most
logic lies farthest from a group, and these added groups are moved to the
centre of the logic nearest them. Last, the signal pins are covered too,
because the tree stage puts a buffer at every port and hold repair adds
more beside them, where placement had no logic.

The reach used at placement is shorter than 25 um, because a group spreads
over up to about 8 um once legalized, and because the tree and the repairs
add cells after the spares are placed:

.. list-table::
   :header-rows: 1

   * - Level
     - Reach in the bands
     - Reach in strips
     - Groups
     - Share of the standard cells at placement
   * - engine
     - 21 um
     - 24 um
     - 37 (22 for the reach, 15 for the count)
     - 1.98%
   * - cluster
     - 18 um
     - 17 um
     - 74 (73 for the reach, 1 for the pins)
     - 4.53%

In the engine, whose logic fills three bands of about 21 um, the 2% count
decides. In the cluster, whose logic stands in four strips, four bands, the
centre column and two end zones, the distance rule decides. At 21 um a clock
buffer of the cluster's tree came 27 um from the nearest spare, so the
cluster keeps 7 um in hand in its bands. At 22 um in its strips a cell
between two strip groups came 26 um from both, and at 19 um a hold buffer
came 25.9 um from the nearest unused flop of one kind, since a strip's group
legalizes along the strip, so the strips keep 8 um in hand. Release 1.2 had 86 groups
(5.19%) in the spine of four groups of three buffers. The project's own
layout report gives the spares by kind, their share of the instances, and
the largest distance from a placed standard cell to the nearest unused spare
of each kind, and fails over 25 um.

Planned sizes
-------------

The requirements estimated 24,000 cells for each engine and 12,000 for the
top's own logic. The engine is planned at about 34,000 cells (see Engine
above). The top's own logic is planned at about 25,000 cells, because most of
it is storage that the page flow needs at the engine boundary and in the
spine, and the compressed limit adds about 1,200 cells to that. The table
gives the top's cells and registers by unit, from the synthesized netlist
with the compressed limit, counted by ``scripts/unit_cells.py``, which gives
each cell the unit of the first register, macro or engine pin that it
drives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - What the registers hold
   * - ``cl_stage``
     - 9,914
     - 3,340
     - the write queues in front of the four staging macros (four entries of
       128 bits and a row each), the ``pk_`` port registers of the four
       engines, and each ring's pointers, owed credits and word counts and
       capacities for each of the four pass tags
   * - ``cl_pagebuf`` (four)
     - 8,292
     - 3,092
     - two 128-bit rows of read-ahead for each of the ``cmp_`` and ``ref_``
       streams of each engine, since a single-port buffer is read in bursts
       between the input's writes, the ``cmp_`` and ``ref_`` port registers,
       and each buffer's compressed limit
   * - ``cl_emit``
     - 2,316
     - 759
     - the four-entry read queue between the staging and page buffers and the
       output, and the output register slice
   * - ``cl_verdict`` (four)
     - 1,939
     - 516
     - each engine's queue of four decided pages that wait for the emitter
       (length, last word, form, framing flag) and the verdict registers
   * - ``cl_csr``
     - 1,886
     - 433
     - ten 32-bit counters, the configuration registers and the read data
   * - ``cl_distrib``
     - 738
     - 419
     - the pipelined 128-bit input bus up the spine, with one stage at each
       end
   * - ``cl_axis_in``
     - 436
     - 324
     - the two-slot input register slice, framing and the page's settings
   * - ``cl_regport``
     - 237
     - 61
     - the ``clk_reg`` handshake, its read data and the synchronizers
   * - logic between the registers and the engines' pins
     - 426
     - 1
     - the engines' reset register, and inverters behind the port registers,
       whose scan flops have inverted outputs
   * - logic to the output ports, and the reset synchronizers
     - 139
     - 4
     -
   * - total
     - 26,323
     - 8,949
     -

Every register above is either a pipeline stage that the 1.25 ns period or
the die's distances need, or storage that the page flow needs: the boundary
port registers that the engine ports' timing budget asks for, the read-ahead
that lets single-port macros feed 4 and 8 bytes a cycle while they are
written, and the queues that keep pages in order.

Power
=====

Each level has one supply pair, ``VDD`` and ``VSS``. The engine has M1 and M2
rails and M5 and M6 straps, and its M6 straps are its power pins. The cluster
has rails and M5 and M6 straps in the spine, and a grid of M8 and M9 straps
over the whole die that drops through M7 onto the engines' M6 pins. The
cluster is fed from the chip's bump array, a 16 um pad for each rail every
50 um, and its configuration lists feed points along the M9 straps under
each pad.

The drops of the two levels add, so the 3% static limit (21 mV of 0.7 V) is
shared as 0.5% (3.5 mV) inside the engine and 2.5% (17.5 mV) at the cluster.
The engine's own drop is expected near 0.2%, so its share leaves more than
twice that in hand.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Power each
     - Power
   * - ``fakeregfile_128x64``
     - 48
     - 3 mW
     - 144 mW
   * - ``fakeram_256x128``
     - 12
     - 5 mW
     - 60 mW
   * - total
     -
     -
     - 204 mW

The macros alone draw 291 mA at 0.7 V, about 1.9 W/mm2 over the cluster's
0.108 mm2 (1.7 W/mm2 over the 0.123 mm2 of releases up to 1.2) and
2.2 W/mm2 (36 mW) over an engine's 16,319 um2. The die has 36 whole pads of
each rail and 13 cut by its edges, about 8 mA each for the macros.

Measurements on this kit at 1.6 W/mm2 with pads 50 um apart gave about 1.3% of
drop with feed points along the straps under a 16 um pad, and 2.7% with a
single point for each pad. Scaled to 1.9 W/mm2 that is about 1.5% and 3.2%, so
the cluster needs the feed points along the straps, and about 1.0% of its
share is left for the logic's power, which the workload run gives. The M8 and
M9 strap widths were sized from an IR run on the first cluster floorplan and
kept for the four-column floorplan, whose flow IR run reads 1.3% of drop.

Workload power
--------------

Sign-off gives the workload power at TT from the sustained workload run of
the final netlist. The macros have only typical Liberty views, and the
specification's limits add a fixed 3 mW for each ``fakeregfile_128x64`` and
5 mW for each ``fakeram_256x128``, which no design change moves, so every
figure here is an estimate. The views charge 1.345 pJ on each rise and each
fall of a macro clock pin, whatever its enable, and nothing for an access. A
clock pin that toggles every cycle therefore costs 2.152 mW at 800 MHz and
2.421 mW at 900 MHz.

Release 1.3 drew 102.3 mW in an engine and 507.8 mW in the cluster with its
engines at 800 MHz (110.2 and 543.8 mW at 900 MHz). The breakdown of its
sign-off runs (``scripts/power_breakdown.py``) is:

.. list-table:: Workload power of release 1.3 at 800 MHz, TT
   :header-rows: 1

   * - Part
     - Engine
     - Cluster's own
   * - Fixed macro adder
     - 36.0 mW
     - 60.0 mW
   * - Macro clock pins, free-running
     - 51.7 mW (24 pins)
     - 25.8 mW (12 pins)
   * - Macro leakage and other pins
     - 1.6 mW
     - 2.0 mW
   * - Clock tree and gates
     - 3.2 mW
     - 2.7 mW
   * - Flops
     - 5.2 mW
     - 4.6 mW
   * - Logic
     - 4.7 mW
     - 3.4 mW
   * - Total
     - 102.3 mW
     - 98.5 mW, 507.8 mW with four engines

Half of an engine, and 46% of the cluster with its engines, is spent on
macro clock pins that toggle in every cycle. The tree, flops and logic of an
engine spend only about 13 mW, so the 10% target needs the macro ports.

The duty of each port, the share of cycles in which its enable is high, comes
from the activity of the same workload run (``scripts/port_duty.py``).
Clocking a port only in those cycles saves the rest of its pin's power:

.. list-table:: Macro port duty in the workload, release 1.3 at 800 MHz
   :header-rows: 1

   * - Port
     - Pins
     - Duty
     - Saving each
     - Saving
   * - hash bank read and write-back (``ren_in``, ``wen_in``)
     - 8 an engine
     - 0.51 to 0.53
     - 1.01 to 1.06 mW
     - 8.3 mW
   * - compressor window read (``ren_in``)
     - 4 an engine
     - 0.12
     - 1.89 mW
     - 7.6 mW
   * - compressor window write (``wen_in``)
     - 4 an engine
     - 0.19
     - 1.74 mW
     - 7.0 mW
   * - decompressor window read (``ren_in``)
     - 4 an engine
     - 0.07
     - 2.00 mW
     - 8.0 mW
   * - decompressor window write (``wen_in``)
     - 4 an engine
     - 0.15
     - 1.82 mW
     - 7.3 mW
   * - page buffer (``ce_in``)
     - 8
     - 0.32 to 0.33
     - 1.44 to 1.47 mW
     - 11.6 mW
   * - staging buffer (``ce_in``)
     - 4
     - 0.22
     - 1.68 mW
     - 6.7 mW

That is 38.1 mW of an engine's 51.7 mW and 18.3 mW of the cluster's own
25.8 mW, 170.7 mW in all at 800 MHz (193.3 mW at 900 MHz), before the gates'
own power.

Each macro port is therefore clocked through a gate of its own inside its
SRAM wrapper: ``sram_1r1w_128x64`` gates ``rclk`` on its read enable and
``wclk`` on its write enable, and ``sram_sp_256x128`` gates ``clk`` on its
chip enable. The macro models act only under their enables and hold their
read data while the read enable is low, so a gate on exactly that enable
changes no function. A read and a write of one row in one cycle stay as
before with separately gated clocks, because both edges still come together.

A gate drives one 25 fF pin, and the tree leaves that net alone (see Macro
clock advance), so the gate must drive the pin itself. Into 28 fF at 20 ps of
input slew, the kit's LVT gates give:

.. list-table:: LVT clock gates into 28 fF
   :header-rows: 1

   * - Cell
     - Delay at SS
     - Slew at SS
     - Slew at TT
     - ``ENA`` setup at SS
   * - ``ICGx1``
     - 157 ps
     - 325 ps
     - 209 ps
     - 51 ps
   * - ``ICGx4``
     - 58 ps
     - 86 ps
     - 56 ps
     - 47 ps
   * - ``ICGx5``
     - 54 ps
     - 72 ps
     - 47 ps
     - 51 ps

Sign-off allows 60 ps of slew at a clock pin at TT. ``ICGx4`` would leave
4 ps for the wire, so ``ICGx5`` is used, which has the same area (0.32 um2)
and clock pin (2.1 fF). Its clock pin is led by the advance and its own
delay, and its enable must meet the gate's setup there, so an enable path
that ended at the macro pin before loses about one gate delay, 55 ps at SS.
The cluster's enables come straight from registers. In the engine the
bucket read, the window read (after the grants) and the decompressor's bank
reads are decided in their own cycle, and the fetch address class, which the
window read enable follows, had +98.7 ps at 900 MHz. On the engine's
finished layout every gate enable meets 900 MHz with its own enable (worst
+67.9 ps, the compressor window's read, with the fetch address class at
+40.4 ps), so no port falls back to the stage's registered valid and no port
gives up any saving.

Register banks come second. Of an engine's 6,990 flops, 2,149 are clocked
straight from the tree, at 3.6 mW with their share of the tree, and of the
cluster's 9,151, 2,976 at 5.0 mW. Two banks load in a small minority of
cycles and have a reset, so their gates open on the reset too:

* the bucket's valid bits (512 flops an engine, 0.76 mW with their tree
  share), one gate for each bank's 128 bits, open when the bank takes an
  entry, on a flush, at the start of a pass and in reset;
* the ten event counters of ``cl_csr`` (320 flops, 0.49 mW), one gate for
  each half of each counter, open on an event or carry, on a clear by write
  and in reset.

The other ungated banks each hold under 0.5 mW a level (the packer's
assembly register, which loads in most cycles, the engines' port registers,
the intake word, the staging capacity counts), and are left on the free
clock. Leakage, 1.6 mW a level, is not a lever, and the Vt mix stays within
its cap as before.

Timing budget
=============

The core clock leaves 1,210 ps of its 1,250 ps period after the setup
uncertainty, at SS with 5% OCV. The macros read in 218 ps, or 240 ps with
their 10% derate, and need 55 ps of setup with it. Figures below are
estimates until the first placement, and they rest on the macros'
typical-only views.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS
     - Margin
   * - candidate: window read to match select
     - 240 ps read less the 60 ps advance, 150 ps rotation, 140 ps compare,
       100 ps length, 120 ps select, 100 ps wire and 40 ps setup, 830 ps
     - 380 ps
   * - lookup: bucket read to candidate flags
     - 240 ps read less the 60 ps advance, 50 ps write-back bypass, 120 ps tag
       and position compare, 100 ps wire and 40 ps setup, 490 ps
     - 720 ps
   * - fetch: candidate flags to window address
     - 80 ps word requests, 280 ps for the grants of eight candidates in
       order, 80 ps address select, 100 ps wire, 55 ps macro setup and the
       60 ps advance of the window macro, 655 ps
     - 555 ps
   * - decompressor overlap loop
     - about 450 ps through the macro branch
     - 760 ps
   * - AXI input
     - 620 ps remain to the setup of the first flop after the input delay,
       of which a port buffer and the wire to a register beside the pins use
       about 90 ps
     - 530 ps
   * - AXI output
     - 610 ps remain from the last flop's clock to the pin after the output
       delay, of which clock to output (75 ps), a port buffer into 4 fF
       (40 ps) and the wire use about 165 ps
     - 445 ps
   * - register port
     - 5.96 ns remain inside the 10 ns period in each direction
     - over 5 ns
   * - engine boundary
     - flop, wire and flop, split into 750 ps for the cluster's half, of
       which clock to output takes 75 ps and the wire across the strip and
       the spine the rest, and 460 ps for the engine's half, of which a port
       buffer and a boundary flop beside the pins use about 100 ps
     - 360 ps in the engine's half

With ``CANDIDATES`` at 4 the fetch path grants sixteen candidates, which
takes its margin down to about 275 ps. The port budgets are given in the
Keelback-CMP integration notes, section Port timing.

Two hold margins at FF are thin. On a boundary path the flop gives its output
after about 36 ps, the wire adds a few, and the capture flop's hold and the
uncertainty take about 14 ps, so an engine's port registers and the cluster's
must be clocked within about 24 ps of each other. At an input port the data
can arrive with the mean clock edge, so the input registers must be clocked
no later than the mean arrival, or they carry hold buffers.

Speed grade at 900 MHz
----------------------

The same RTL and the same layout of each level also serve a second speed
grade at 900 MHz (1.111 ns, one eighth of DDR5-7200). The layout is closed
against the grade's constraints (``constraints/engine_func_900.sdc`` and
``constraints/cluster_func_900.sdc``) and signed off under both grades'
limits. Only the core clock's period differs: the uncertainty, the OCV and
macro derates, the scan shift mode and the register port stay as they are.
After the setup uncertainty 1,071 ps remain. The AXI budgets stay at 550 ps
in and 600 ps out, because they are the DMA's wire across the die, so the
cluster's own share of a stream path shrinks by the whole 139 ps, to 521 ps
at an input and 471 ps at an output. The engine boundary keeps its split:
60% of the period (667 ps) for the cluster's half, and 404 ps after
uncertainty for the engine's half, which a port buffer and a boundary flop
use about 100 ps of. The 24 ps skew budget at the boundary is unchanged.
The cluster's functional-mode budget on the scan ports stays 500 ps, which
leaves 167 ps for the wire from the north edge to an engine's scan pins.

Timed at 1.111 ns, the release 1.0 layouts missed by 84 ps in the engine
(728 endpoints) and 68 ps in the cluster (24 endpoints), as the run record
*Release 1.0 layouts timed at 1.111 ns* gives by path class. The classes,
their cause and the fix planned for each are below, in the order in which
fixes are tried: Vt (SLVT up to 28% of each level's instances), sizing, the
macros' clock lead, placement of the logic bands, and RTL retiming only for
a class that cannot close physically.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 at 1.111 ns
     - Cause
     - Fix
   * - decompressor address and slot
     - -89.6 ps, 38 cells, 20 SLVT
     - copy length and distance arithmetic from the slot registers into the
       window address, mapped as a carry chain for 1.25 ns
     - synthesis against 1.111 ns (SLVT and a faster adder structure), then
       sizing
   * - decompressor parser
     - -84.1 ps, 39 cells, 34 SLVT
     - lane select of the token queue's head and the parse of that token,
       already almost all SLVT
     - synthesis against 1.111 ns, which widens the head's read
       multiplexers, with room for their wires at placement; the parse is
       split in the RTL if that falls short
   * - select and packer
     - -59.8 ps and -56.2 ps, 26 and 32 cells
     - match extension and the packer's room test behind the select
     - synthesis against 1.111 ns, then sizing
   * - fetch address and bucket flags into the window macros
     - -44.6 ps, 16 cells
     - the address pins lose the macros' clock lead
     - synthesis and sizing; the lead stays, since the read paths need it
   * - candidate from the window macros
     - -20.2 ps, 23 cells
     - macro read, byte rotation, compare and select
     - the clock lead (about 70 ps at SS) and synthesis
   * - cluster scan pins of the southern engines (functional mode)
     - -87.9 ps, 8 cells
     - about 250 um of wire from the north edge within 167 ps
     - repair buffering of the long wires against the 1.111 ns constraints
   * - AXI input
     - -49.5 ps, 7 cells
     - the injection take and the slot controls read ``s_axis_tvalid`` and
       ``s_axis_tlast``
     - synthesis and placement against the 521 ps share
   * - verdict queues into the staging rings and page buffers
     - -32.0 ps and -8.1 ps, 21 and 23 cells
     - free-word accounting of the ring
     - synthesis against 1.111 ns, then sizing

The first step closed every class at both levels, so the clock lead, the
bands and the RTL stay as they were at release 1.0 (run record *Closure of
both levels at 1.111 ns*). SLVT rose to 16.7% of the engine's instances and
1.0% of the cluster's. The netlist that synthesis maps for 1.111 ns widens
the token queue's read logic, and its flops are padded by two sites a side
at placement, which the engine's layout settings give with their reason.

Page buffers
------------

Each engine has two page buffers and takes a page every 1,024 cycles, so a
buffer must be free again 2,048 cycles after its page started to arrive.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - arrival of the page's 256 beats
     - 256
   * - compression pass
     - 1,024
   * - pass end to verdict
     - at most 100
   * - emission of a stored page
     - at most 256
   * - total
     - 1,636
   * - in hand, for the pass's start latency and for the emitter
     - 412

The verdict bound holds with room to spare. The worst last token is a
259-byte match that becomes final with the last group, about 5 cycles after
that group entered the engine. It reaches the token queue a cycle or two
later, leaves the queue's head within 5 cycles and is rebuilt in 33 cycles at
8 bytes per cycle, about 45 cycles in all. The exception is a failed pass
whose error shows only at its end, with up to 534 cycles (section Engine
pipeline). With ``m_axis_tready`` high since the cluster was last empty, no
mismatch and the compressed limit at its reset value, every page's last
beat therefore leaves within 2,048 cycles of its first accepted beat, which
the workload and silence runs check. With the limit at 4,095 bytes, pages
that pack to 255 words wait for ring credit (section Staging rings), and a
stream of them reached 2,413 cycles at 900 MHz. Short
pages do not change this, because the input slice takes no first beat while
a short page is padded. Before that hold, a page of literal runs behind two
one-beat pages left 2,112 cycles after a first beat that had waited about
510 cycles in the slice. With the hold it leaves after 1,602 cycles
(``make test-short-pages``). A mismatch adds a
second pass and holds the buffer longer, so the input stalls for a while,
and the latency allowance in the Keelback-CMP interface specification
covers it.

The testbench lets the seven pages after a second pass share its allowance,
and the page after them must meet 2,048 cycles again. That holds only where
the input pauses after the second pass. In back-to-back traffic the engine
stays a pass behind: page ``k + 8`` is accepted as soon as page ``k`` has its
verdict, then waits for the pass of page ``k + 4`` before its own starts, so
it leaves about 2,049 cycles plus its own output beats after its first beat,
and the pages of the next engine leave behind it. The pages after the
allowance therefore have no latency bound until the sender pauses. The case
``tests/cases/literal_inject`` (pages of 2,000-byte literal runs, one second
pass on page 8) gives 2,185 cycles on page 20
(``make known-miss-literal-inject``, a listed miss). In the silence run,
whose three ``INJECT`` writes each hold the input for a fixed time in the
register domain, that page (page 20) left 2,045 cycles after its first beat
at 800 MHz and 2,049 at 900 MHz while the input slice still took a page's
first beat before its buffer was free. Of those cycles, 77 were spent by the
first beat in the slice, waiting for the buffer of page 12, which was stored
after two mismatches. With the first beat held at the pins the page leaves
1,971 cycles after its first accepted beat at both grades (run record *Input
hold for busy page buffers*). Its last beat leaves in the same cycle as
before, so counted from the cycle in which the sender first offers its first
beat the page still takes 2,043 cycles at 800 MHz and 2,047 at 900 MHz, and
that figure still grows as the clock rises (2,051 at 1.1 ns). Its cause is
page 12's buffer, which a page stored after two mismatches holds until its
emission ends.
