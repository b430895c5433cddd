==============================
Survivors of the mutant checks
==============================

The mutant check of the cluster's final sign-off (``--out
build/signoff/cluster-final``) left three survivors. Both engine runs left the
same six, with the same draw: the first (``build/signoff/engine``) ran without
``--record`` and failed only on its record check, and the second
(``build/signoff/engine-full``) is the recorded run that gave SIGNOFF PASS.
The draw's wording names the module and line; the exact bit was read from the
check's ``mutated.v``. A test counts as a kill only where it was seen to fail
on a scratch copy of the RTL with the mutation applied by hand (under
``build/mutants``) and to pass on the real RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Verdict
   * - 13, ``eng_compare.sv:55``, ``equal[3][1]`` of engine 2 stuck at 1
     - cluster
     - equivalent at one candidate per bucket (proof below)
   * - 20, ``cl_csr.sv:172``, counter 1 reads the upper half of counter 0
     - cluster
     - killed by the new register unit test (``tests/unit/csr``)
   * - 24, ``sram_1r1w_128x64.sv:14``, ``wclk`` inverted at decompressor
       window bank 2 of engine 2
     - cluster
     - equivalent (argument below)
   * - 22, ``eng_decomp_queue.sv:104``, ``offset[0]`` of queue lane 5, row 2
       stuck at 0
     - both engine runs
     - equivalent in the engine, killable in a unit test; no test yet
   * - 25, ``eng_decomp_queue.sv:104``, bit 1 of ``lane - tail_lane`` of
       queue lane 11, row 0 stuck at 0
     - both engine runs
     - equivalent in the engine, killable in a unit test; no test yet
   * - 27, ``eng_packer.sv:306``, bit 328 of the ``keep_mask`` constant
       inverted
     - both engine runs
     - equivalent (proof below)
   * - 30, ``eng_decomp.sv:511``, bit 1 of ``piece_literal_base[3] + 5``
       stuck at 1
     - both engine runs
     - equivalent for every stream the packer can send, killable in a unit
       test; no test yet
   * - 90, ``eng_ctrl.sv:132``, reset of ``vd_valid`` lost
     - both engine runs
     - killed by the control unit test, unreachable from the cluster
   * - 97, ``eng_fetch.sv:211``, write enable of compressor window bank 3
       without ``advance && request_valid``
     - both engine runs
     - equivalent (argument below)

Killed
======

Mutant 20 shows only once a counter passes 65,535, so the read of
``PAGES_RECOMPRESSED`` returns the upper half of ``PAGES_COMPRESSED``. The
bench would need about 16.8 million cycles of pages. The new unit test
``make -C tests/unit/csr test`` drives the core registers directly with
65,537 compressed pages, 3 recompressed and 2 stored, then 74,400 dropped
candidates, and reads each counter and the clear of one by write. On the
mutant it fails with
``PAGES_RECOMPRESSED is 0x10003, expected 0x3``, and it passes on the RTL
(19 checks).

Mutant 90 leaves ``vd_valid`` loaded from ``issue`` during reset. The queue
counts clear at the first reset edge, so the two differ only in the cycle
after that edge, and the engine's own port register hides it unless the reset
lasts exactly one cycle. The cluster holds the engine reset for at least 33
cycles, so no cluster test can see it. The control unit test now resets
``eng_ctrl`` for exactly the cycle in which a pass's pack and check results
issue, and checks that no verdict follows and that the next pass starts at
tag 1. On the mutant it fails with ``vd_valid after a one-cycle reset is 1,
expected 0`` and 5 more checks, and it passes on the RTL (68 checks).

Equivalent
==========

Mutant 13 drops the compare of a candidate's second byte in lane 3. A
candidate is granted only when its bucket and its 23-bit tag match, and at one
candidate per bucket the 9 bucket bits and the tag are all 32 bits of the
hash, which is ``x ^ rotl(x, 13) ^ rotl(x, 22)`` and so invertible. Equal
bucket and tag therefore mean equal first four bytes, which the window or the
lookahead registers return correctly, so the compare of bytes 0 to 3 can never
fail. ``make -f tests/unit/engine/Makefile hash`` proves with the SAT solver
on two copies of ``eng_hash`` that equal bucket and tag imply equal bytes at
one candidate (``SUCCESS``), and finds a collision at two candidates
(``model found``), where the tag has 20 bits and this mutant would be a real
survivor. The sign-off's own proof could not show it, because it cuts out the
window macros.

Mutant 24 makes decompressor window bank 2 write on the falling edge, half a
cycle early, from the same registered enable, address, mask and data. The
result differs only if that row is read at the rising edge at which it would
have been written. The decompressor reads the window only for bytes at least
3 words behind the word it is addressing, while the word being written is at
most two operations, and so at most two words, behind that word. Parsed copies
never reach behind the pass start, because the parser rejects an offset beyond
the bytes produced, so the read and the write never meet on one row.

Mutant 27 keeps byte ``41 + base`` (bit 0) of the packer's assembly register
instead of clearing it. Whatever is kept there is cleared in the next cycle in
which the byte count changes or a word leaves, since the count grows by at
most 20 bytes a cycle (32 after padding) and a word shifts the register by
16. It never falls below the count into the bytes that ``pk_data`` shows. A
miter of ``eng_packer`` and its mutated copy (assertions removed, clock gates
passed through, since no gated register is in the cone of the assembly
register) was proved equal from a start of zeros by ABC's ``dprove`` in
0.4 s (``Networks are equivalent``). The same miter with ``pk_bytes`` changed
from 16 to 15 fails in frame 0.

Mutant 97 writes compressor window bank 3 in every cycle whose request index
names that bank. In a stall the request registers hold, so the extra writes
put the same bytes into the row before the group's own write. An empty group
carries the index of the next group of the pass, which has not been written
yet and is written by its own group before any candidate reads it. After a
flush or reset the index is 0 (bank 0). The window therefore holds the same
bytes at every read whose bytes are used.

Not yet tested
==============

The decompressor is being redesigned, so mutants 22, 25 and 30 have no test
yet. In the queue, both mutants only add writes at lanes just beyond the new
tail, which are free unless the queue holds 199 bytes or more. The queue's
ready signal stops new chunks at 160 bytes plus two chunks in flight, and the
packer never sends two chunks totalling more than 33 bytes in two cycles (a
20-byte chunk is a full literal token or a closed one of 13 or more, and the
next is at most 13), so the queue stays at 193 bytes or less. A unit test should
kill both by holding the reference stream back while it sends 20-byte chunks
in every ready cycle, which fills the queue to 200 bytes with the overwritten
lane (row 2 lane 5, or row 0 lane 11) at the head.

Mutant 30 picks the wrong literal byte in lane 5 only when the fourth piece
of one output word is a literal that covers lane 5, with 0 or 3 (mod 4)
literals before it. Pieces after the first are whole tokens, a match takes at
least 4 lanes, and a literal token follows another only after 16 literals, so
the packer's streams never place four pieces in the first five lanes. An
injected pass can, but is a mismatch already. A unit test should kill it with a
hand-made page that starts with three one-literal tokens and a three-literal
token (bytes ``00 a 00 b 00 c 02 d e f``), where lane 5 takes literal 7
instead of literal 5.

Draw on the second decompressor design
======================================

The cluster's mutant check (``signoff run signoff/cluster.toml --only
mutants``) on the RTL of the second decompressor design caught 25 of 30, one
below the 26 required. Mutants 13, 20 and 24 are the mutants of the same
numbers above, at lines moved by the design change, and keep their answers.
The two new survivors are both in the decompressor of engine 1.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - 3, ``eng_decomp.sv:228``, bit 2 of the sum in ``pair_room`` stuck at 0
     - no port-visible effect in any run; argued equivalent at the ports, no
       test
   * - 5, ``eng_decomp_queue.sv:193``, the byte count term of ``tok_ready``
       stuck at 1
     - cycle-identical to the RTL in every run; argued unreachable from the
       ports, no test
   * - 13, 20, 24
     - as above

Both were applied by hand to scratch copies of the RTL under
``build/mutants2`` and built with the cluster testbench in Verilator, with
the labelled assertions removed as in the mutant runs. The mutation was
applied to all four engines, not only engine 1. A copy of the testbench
printed the core cycle of every input and output handshake and of every
verdict of engine 1's decompressor, and the RTL copy printed the token
queue's byte count whenever it reached a new high.

Mutant 3
--------

The sum is ``max(slot_cuts, 1) + first_cuts``. The parser runs only when
``slot_cuts`` is 3 or less, and a token needs 1 to 4 cuts, so the sum lies
between 2 and 7, and with bit 2 cleared it is always 3 or less. The mutant
therefore takes the second token of a pair whenever it fits in the head, in
20 bytes and in 16 literals, whatever the slots ahead still need. The slots
cannot overflow, since ``slot_cuts`` of 3 or less means that ``slot_count``
is 3 or less, and two more fill the 5 slots. The token and its bytes are the same, and only
the cycle in which it enters the slots changes.

In the runs, that cycle was seen only by the token bound assertion, which
failed 3.2 us into the injection run when the assertions were kept. With the
assertions removed, all 12 runs pass, and the traces of the mutant and the
RTL are identical in every run: every input beat, every output beat and
every verdict of engine 1 in the same cycle (55 verdicts and 44,302 output
beats in the workload run alone). The mutant does change the inside of the
decompressor, for example the queue's highest byte count in the reset sweep
run is 124 instead of 126.

The held token is the second of a pair, and it is held only while the slots
ahead need at least four cuts, counting this cycle's. It reaches the slots in
the first cycle in which they need three or fewer, so the cut normally has
that token by the time it gets there, and the pass ends when its last token
arrives and is rebuilt, as in the RTL. Every timing check of the testbench is
an upper bound, so a mutant that ends a pass no later than the RTL cannot
fail one. This is an argument, not a proof. The count of cuts is an upper
bound, so a cut can finish several short slots at once, and no case was found
where that makes the mutant slower or faster at the ports.

Mutant 5
--------

With the byte term stuck at 1, the queue stops the packer only for passes,
never for bytes. The mutant differs from the RTL only in a cycle in which
``count + write_count`` is above 160, and it corrupts a page only if the
count goes above 200. In all 12 runs on the RTL, the queue's count never
went above 140 (workload run), and ``tok_ready`` never fell while the count
was 100 or more. The term was therefore true in every cycle of every run,
and the mutant is cycle-identical to the RTL on the whole bench, which the
traces confirmed.

The count rises above the few tokens that the parser holds back only while
the rebuild works through bytes whose token arrived whole. The longest is a
259-byte match, which the packer sends when the match ends and which the
rebuild finishes in 33 cycles at 8 bytes a cycle. Every other token sequence
is rebuilt at least as fast as the compressor packs it, so no backlog builds
from one token to the next, and the next long match cannot arrive within 65
cycles. In 33 cycles the compressor delivers at most 4.25 token bytes a cycle
(16 literals in a 17-byte token for every 4 input bytes a cycle), about
140 bytes. This is the figure measured, and it is what the queue's size was
planned for.

The reference stream cannot stretch that time. The page buffer gives its
macro to the fill first, but a pass starts only on a full buffer, so no fill
touches a buffer under reference. The compress reads of the same buffer take
one cycle in four, the emitter's raw reads yield to the reference reads, and
the reader keeps two rows ahead. At a pass start the next pass's reader
starts when the last row of the pass before is granted, two rows before that
row is used.

Six streams were tried to push the count higher, each run as the fourth
stream of the workload run. Their pages hold 3,000 to 3,800 random bytes
followed by a repeated pattern of 37, 20 or 1 bytes, so that every pass starts
with literals at the highest token rate and ends in long matches. Two of them
are split so that four 259-byte matches after the pattern's first period end
exactly at the page end. None raised the count above 140. Reaching 201 needs
47 cycles of literal tokens against a stopped rebuild, and no page or traffic
pattern was found that gives more than the 33 cycles above. This is also an argument, not a proof.

Not done
--------

No test kills mutant 3 or 5, so the cluster's count stays at 25 of 30, below
the 26 required. The margin of ``tok_ready`` is 20 bytes above the highest
count seen. Chunks arrive in steps of up to 20 bytes, so a page that ends in
a 259-byte match aligned to the worst chunk step might reach 160 and stall
the compressor for a cycle, which the no-stall assertion would report. No
such page was found or ruled out.

Engine draw
===========

The engine's mutant check of the second clean sign-off run, with mutants only
in engine 0 of the cluster bench, caught 25 of 30, one below the 26 required.
The control draw caught 18 of 20, which passes. The survivors are:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - 21, ``eng_decomp_queue.sv:104``, ``offset[0]`` of queue lane 5, row 2
       stuck at 0
     - mutant 22 of the earlier engine draw; writes only lanes beyond the
       tail, unreachable from the ports, no test
   * - 25, ``eng_decomp_queue.sv:104``, bit 1 of ``lane - tail_lane`` of
       queue lane 11, row 0 stuck at 0
     - mutant 25 of the earlier engine draw, the same answer
   * - 26, ``eng_select.sv:138``, output of the ``previous_distance[1]``
       flip-flop inverted
     - reached by the new stalls pages, but hidden by the flip-flop's hold
       path in every run; not killed
   * - 27, ``eng_packer.sv:306``, bit 328 of the ``keep_mask`` constant
       inverted
     - mutant 27 above, proved equivalent
   * - 31, ``eng_decomp.sv:897``, the bank test of ``write_row`` inverted for
       bank 1
     - equivalent (proof below)
   * - 90 and 98 (control)
     - mutants 90 and 97 above

Mutants 21 and 25 write queue lanes beyond the new tail, which hold data only
when the queue holds 199 bytes or more. The highest count in any run is 140
(mutant 5 of the second decompressor design), so neither can change a byte.

Mutant 26
---------

The fetch takes ``previous_distance`` only when its own stage is empty and
the request stage holds a group of a running match. Bit 1 matters only for
offsets 1 to 3, because an offset of 4 or more stays at 4 or more with bit 1
inverted, and the second-word test and the sorting of the extension bytes
into window and register bytes change only below 4.

The compress stream from the page buffer has no gap inside a pass. The fill
never writes the buffer under compression, because a pass starts only from a
full buffer and each buffer has its own macro, and the compress reads go
ahead of the reference and raw reads. A probe of the page buffer saw gaps
only in the first two rows of a pass, before group 0 is sent. Empty groups
inside a pass come from the intake after an engine stall. The skid buffer
raises ``cmp_ready`` again only at 3 words or fewer, and the next word
arrives 4 cycles later, so after every stall of one cycle or more the intake
sends four empty groups, 6 to 9 cycles after the stall ends. The engine
stalls only for ring credit, because a stall on the token queue fails the
assertion in the packer. A ring stall needs a word to pack, and a run of
259-byte matches packs one word for about 1,400 page bytes, so the stall
must come at that word with the engine's ring full.

A probe in the fetch found 43 runs of empty groups inside a pass in the 12
runs. Five were followed by a group of a running match, at offsets 4 and 764,
and none at offsets 1 to 3. Pages 37 to 52 were added to the stalls case:
pages of 255 words, except for two pages of a repeated 3-byte pattern on
engine 0 (pages 44 and 52). On both, the ring is still full of the pages
before when the first word is ready, the engine stalls inside a 259-byte
match at offset 3, and the fetch of group 534 follows the four empty groups.
The hit is the same for ``+seed`` 1 to 10. The stalls run now takes 56 us of
simulated time (44,800 cycles of its 60,000-cycle limit) and about 4 s.

A scratch copy of the RTL in which the fetch takes ``previous_distance`` with
bit 1 inverted fails the bench in the stalls run (14 of 15 items, ``BENCH
FAIL: 8 faults in run stalls``, first at page 44 beat 2), and the RTL passes
(15 of 15). A copy that always takes the latest match state, against the
design plan's rule for empty groups, fails on pages 44, 48 and 52. On the
cases before this change it failed only in the workload run, on page 31 of
engine 3, which the probe saw fetch behind empty groups only in matches at
offset 4.

The sign-off's mutant inverts the flip-flop's output, and the flip-flop's
hold path feeds that output back, so the stored bit toggles in every cycle
without a load. The fetch sees the inverted bit only an even number of cycles
after the load, which happens as the group before the empty groups leaves the
fetch stage. With four empty groups the fetch reads the offset 3 cycles
after the load, where the bit is right again. The mutant check after this
change (``signoff run signoff/engine.toml --only mutants``) still caught 25
of 30 with 26 among the survivors, and a scratch copy that models the toggle
also passes the stalls run. In all 12 runs, every late fetch after empty
groups came 3 cycles after the load, except one at 1 cycle, where a second
stall began 8 cycles after the first ended and cut the empty groups to two.

The mutant can only be seen where a second stall cuts the empty groups to one
or three, which needs it to begin 7 or 9 cycles after the first ends, or
where a stall of odd length falls between the load and the fetch, which
needs one of the two groups ahead of the empty groups to pack a word without
credit. Either needs the ring to return exactly one credit and then none for
some cycles, while the emitter returns credit at nearly every beat of the
engine's page in the bench's ready patterns. This is an argument, not a
proof, and no case was found that does it.

Ring credits one at a time
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flip-flop is mutant 27 of the current draw (below). The engine stalls
only when the packer's ``room`` is low, and ``room`` can
only fall in the cycle after a chunk is appended. Without an append the byte
count of the next cycle is the count left after this cycle's word, which
``room`` already held to 28 bytes or fewer, so ``room`` stays high however
the credits arrive. A group inside a running match appends nothing, because
the match token is sent only when the match ends, so credit timing alone
cannot put a stall between the load and the fetch. A kill needs one of the
two groups just ahead of the four empty groups to append a token while the
packer holds a waiting word and no credit, so that the count passes 28
bytes, and a match at offset 1 to 3 to run on behind that token, so that
the fetch after the empty groups uses its offset. In a run of 259-byte
matches such a token comes every 65 groups, and its place against the
intake's empty groups is set by the page, not by the ready pattern.

This was tried in the bench. A trial copy of the testbench gave single
beats at odd spacings (3 to 13 cycles, rotating) for the first 40 to 250
cycles of every high period of the stalls pattern, or of every second one, with the
spacing and length read from plusargs for the trial only. It was built with
the sign-off's own mutant build command and mutated netlist, and run with
``+test=stalls +seed=2 +signoff_mutant=27``:

.. list-table::
   :header-rows: 1

   * - Trickle
     - Settings tried
     - Mutant 27
     - Stalls run
   * - none (the bench as it stands)
     - 1
     - survives
     - 56 us of its 75 us limit
   * - every second high period, 40 to 250 cycles, widest spacing 5 to 31
     - 24
     - survives in every one
     - 63 to 71 us
   * - every high period, 60 or 120 cycles
     - 2
     - survives
     - 68 to 71 us
   * - every high period, 250 cycles
     - 1
     - survives
     - over the 60,000-cycle limit

The pattern slows the run and kills nothing, so it was not added to the
bench. A kill would need pages built for the intake's refill timing, with a
match ending at offset 1 to 3 in exactly the group before the empty groups
and the packer a word behind, and the earlier search over pages of short
runs and literals did not find one either. Nine more cases of that search,
each the stalls case with twelve added pages of short runs and literals, run
with the trial trickle (90 cycles, widest spacing 5 to 13), showed no output
difference under the mutant. Each ran past the cycle limit with every input
beat taken and 2 to 6% of the output still to come, so their last pages went
unchecked. Mutant 27 of the current draw is therefore left as reached but
not killed.

Draw of the current design
--------------------------

With the decompressor's reference word queue, the engine's mutant check
(``signoff run signoff/engine.toml --only mutants``, 646 s on three cores)
draws the same mutants under new numbers and passes both bars:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   pending/all: nothing fails under the pending row *:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - Mutant
     - Earlier number
     - Verdict
   * - 22, ``eng_decomp_queue.sv:104``, ``offset[0]`` of lane 5, row 2
     - 21
     - unreachable, as above
   * - 26, ``eng_decomp_queue.sv:104``, bit 1 of ``lane - tail_lane``
     - 25
     - unreachable, as above
   * - 27, ``eng_select.sv:138``, ``previous_distance[1]`` output inverted
     - 26
     - reached, not killed (above)
   * - 28, ``eng_packer.sv:306``, bit 328 of the ``keep_mask`` constant
     - 27
     - proved equivalent
   * - 90 and 99 (control)
     - 90 and 98
     - as before
   * - 110 (control), ``eng_decomp.sv:898``, ``head_end`` of the word queue
       stuck at 0 in ``check_word``
     - none
     - killed in the decompressor's unit test (``make -C tests/unit/decomp
       mutant-end-record``): the verdict of a pass whose reference stream is
       two words long is lost, and the next pass's verdict takes its place

The bench is unchanged, and ``signoff run signoff/engine.toml --only
design,bench`` passes on this design (design 14 of 14, bench 15 of 15 in
191 s). The engine row of the pending list still covers a failing draw, and the
check now fails on that row alone, because nothing under it fails.

Mutant 31
---------

At bank 1 the mutant writes row ``write_next[8:2]`` when ``write_word``
lies in bank 1, and ``write_word[8:2]`` otherwise. When ``write_word[1:0]``
is 1, adding 1 does not carry into bit 2, so both rows are equal. Bank 1 is
written otherwise only when ``write_next`` lies in it, which means
``write_word[1:0]`` is 0, again without a carry. In every other cycle only the
write address of an idle bank changes, which the macro ignores. A miter of
the window write stage (the write registers, their bank logic and the four
macro models, copied from ``eng_decomp`` with the mutation as a parameter and
the write data as a free input) was proved equal from a start of zeros by
ABC's ``dprove`` in 250 s (``Networks are equivalent``). The same miter
with the inversion at bank 3, where ``write_word[1:0]`` of 3 does carry,
fails in frame 3.

Injected desync page for mutant 5
=================================

The argument for mutant 5 above holds for the streams that the packer
produces. An injected pass is not one of them, and the decompressor treats
its two kinds of failure differently. After a reference mismatch it only
marks the pass bad and goes on rebuilding at its normal rate. After a bad
token it drops the rest of the pass at 20 bytes a cycle, as far as the queue's
byte count reaches. A flipped byte that sends the parse into long matches with
valid offsets therefore keeps the rebuild busy for about 33 cycles per 3 token
bytes, while literal tokens keep arriving at 4.25 bytes a cycle.

The new ``desync`` page of ``crafted_pages.py`` (seed 1) is built that way.
Its first 1,024 bytes pack to full literal tokens. Once bit 0 of packed byte 0
is flipped, the header 0x0F reads as 0x0E and the parse continues at packed
byte 16, inside the literals, where the page holds six long matches (221 to
250 bytes, offsets of 15 or less) and one short match, then a bad header. The
same layout is repeated 200 and 400 bytes further on, so that a queue which
has run over its 200 bytes still hands the parser long matches. The page is
page 33 of the inject case, on engine 1, with ``INJECT`` set to 0x19 (engine
1, two passes, byte 0). The model stores it after its second mismatch, and
page 37, the next page of engine 1, must leave as form 0.

On the RTL the queue's count rose to 177 bytes in a scratch copy that printed
it, its ready fell, and the compressor of engine 1 waited 278 cycles over the
two injected passes. Both passes ended in the bad header, which drained the
queue at 20 bytes a cycle, and page 37 left as form 0. The worst latency of
the run stayed at 3,590 cycles (page 19).

On a scratch copy with the mutation (the byte term of ``tok_ready`` set to 1 in
all four engines, assertions off at run time), the queue took every chunk and
held up to 664 bytes. Its 8-bit byte count wrapped, so the parser saw 256
bytes fewer than were there, and each injected pass closed with 515 bytes
still in the queue. The flush after the first mismatch cleared that. The
second mismatch stores the page without a flush, so page 37 was parsed from
512 bytes before its start, failed its check and ran a second pass::

   ERROR output beat 7099 (page 37 beat 0) differs: tlast 0/0 tuser 1/0 ...
   PAGES_RECOMPRESSED = 3 (expected 2)
   MISMATCHES = 11 (expected 10)
   BENCH FAIL: 185 faults in run inject

This is why the page takes an injection of two passes. With one, the flush
would hide the fault.

No-stall check
--------------

The packer's check that the compressor never stalls on a full token queue
counted only the cycles in which a chunk waited. In a stream of literal
tokens a group completes a chunk only every fourth cycle, and the queue's
ready falls only after a write, so the stalled group never held a chunk. The
check passed the 278 stall cycles above without a count. It now counts every
cycle in which the packer holds a group or a chunk while the queue's ready is
low, and counts apart the cycles in which that group belongs to an injected
pass whose first bytes are already in the queue. The run prints the latter::

   cmp_cluster_tb.dut.u_engine1.u_packer: the compressor stalled 278 cycles on a
   full token queue inside injected passes

The check was seen to fail on the two inputs it must reject, each on a scratch
copy of the RTL in the inject run.

.. list-table::
   :header-rows: 1

   * - Scratch copy
     - Result
   * - injected passes not left out
     - ``token_queue_stall`` fails: 278 cycles, the first at 14,067 ns
   * - queue ready at 80 bytes instead of 160
     - ``token_queue_stall`` fails in engines 1 and 3 (7 and 5 cycles) on
       passes without injection, and 318 and 13 cycles in engines 1 and 2
       are counted apart inside injected passes

All 12 runs pass with the new check (``signoff run signoff/cluster.toml
--only design,bench --out build/so-bench-1``: 16 of 16 items, about 20 s of
simulation together, the inject run 1.5 s). The exemption is narrower than
the rule allows. A stall of the next pass behind an injected pass that is
still in the queue would be counted, because the packer cannot see the
queue's reads. None occurred, since both passes of the page end in a fast
drain.

Result
------

The cluster's mutant check on this RTL (``signoff run signoff/cluster.toml
--only mutants --out build/so-mut``, 870 s, the same draw) catches mutant 5
in the inject run and passes its bar::

   5,all,caught,"test=inject,seed=3","rtl/engine/eng_decomp_queue.sv:193: ...
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Cluster mutant check
     - Caught
     - Survivors
   * - before the desync page
     - 25 of 30 (83.3%)
     - 3, 5, 13, 20, 24
   * - with the desync page
     - 26 of 30 (86.7%)
     - 3, 13, 20, 24

Only the pending row of the mutant draw failed in that run, because nothing
fails under it at the cluster any more. The row now names the engine alone,
whose own draw (``--out build/so-mut-engine``, 659 s) still catches 25 of 30
with the same survivors as before (21, 25, 26, 27 and 31). With the row
narrowed, the cluster's mutant check passes (``--out build/so-mut-2``, 955 s,
``PASS mutants 2 of 2 items passed``), and the engine's stays open under the
row (``--out build/so-mut-engine-2``, ``OPEN mutants``). Mutant 3 still has
no test, and the exemption above is narrower than the rule that the plan
states.

Figures
=======

The sign-off counts only the cluster bench (its ``[[extra_bench]]`` must be a
bench of the same top), so the unit tests do not move its figures.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control
     - Survivors answered
   * - cluster
     - 27 of 30 (90.0%)
     - 20 of 20 (100%)
     - 3 of 3: 1 killed, 2 equivalent
   * - engine (both runs)
     - 26 of 30 (86.7%)
     - 18 of 20 (90.0%)
     - 6 of 6: 1 killed, 2 equivalent, 3 analysed only
   * - cluster, second decompressor
     - 25 of 30 (83.3%)
     - 20 of 20 (100%)
     - 5 of 5: 1 killed, 2 equivalent, 2 argued only
   * - engine, second clean run, and again with the new stalls pages
     - 25 of 30 (83.3%)
     - 18 of 20 (90.0%)
     - 5 of 5: 2 equivalent, 2 argued only, 1 reached but not killed
   * - cluster, second decompressor with the desync page, also with the
       decompressor's word queue
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 4 of 4: 1 killed, 2 equivalent, 1 argued only
   * - engine, with the decompressor's word queue
     - 26 of 30 (86.7%)
     - 17 of 20 (85.0%)
     - 4 of 4: 1 equivalent, 2 argued only, 1 reached but not killed;
       control 110 later killed in the decompressor's unit test

Control mutant 110
------------------

The mutant compares end records of the word queue as data words. Only the
queue's pop changes: an end record that is not a drain marker is popped
when it meets a reference word that is not the pass's last, without
``check_finish``, so that pass gets no verdict, and with the error flag set
the drain wait never ends. In every other case the finish branch fires in
the same cycle and takes precedence, so both designs agree. A good pass with
512 or 513 reference words never reaches the case, and in the cluster the
reference stream (8 bytes a cycle) has nearly always drained before a failed
pass's end record reaches the compare, which is why the sign-off draw on the
cluster's testbench lets it survive.

The decompressor's unit test now also runs the end vectors
(``make_end_vectors.py``, 9 passes): a good pass whose reference stream runs
two words long, and three passes cut at a token boundary at least two words
short, each followed by a good pass. The real design passes them (seeds 1 to
3, reference lag 0 and 7). The target ``mutant-end-record`` builds the
mutant by ``sed`` and requires the failure ``pass 1 (reference-514-words)
gave tag 3 match 0, expected tag 2 match 0``, which it gives at seeds 1 to 3.
With a reference stream eight words long the real design still gives the
right verdicts, but the bench's rebuild-wait check fails by 4 cycles, because
the word queue covers fewer extra words; that case is left out of the
vectors and belongs to the listed weakness of the reference word queue.

Not done: tests for mutants 22, 25 and 30 (21 and 25 of the engine draw), a
test that kills mutant 26 of the engine draw (27 of the current draw), and formal proofs of
mutants 24 and 97, which rest on the arguments above. A proof of either would need the
window macros' models inside the unit (four 128x64 banks), and mutant 97 also
the bucket stage's rule that every candidate lies below its group.

Cluster draw after the padding hold
-----------------------------------

The input slice's change gave the cluster a new draw (release run of commit
2ba73c8): 26 of 30 caught and 20 of 20 control. Its survivors 3, 13 and 25
are the decompressor's token pairing (mutant 3 above), the compare's
``equal`` bit of engine 2 (mutant 13 above) and ``wclk`` of engine 2's
decompressor window bank 2 (mutant 24 above). Survivor 21
(``cl_csr.sv:189``) inverts bit 0 of one constant read address of
``counter_high``. In the mutated netlist that read belongs to counter 1
(``PAGES_RECOMPRESSED``), which then reads the upper half of counter 0
(``PAGES_COMPRESSED``)::

  assign _21231_ = \u_csr.counter_high [{ 3'h0, _32657_ }];
  assign _32657_ = 1'h1 ^ _32800_[21];

Both upper halves stay zero in every run of the cluster's testbench, since
no run frames 65,536 pages, so the mutant reads the same value there. Only
``DROPPED_LOOKUPS`` passes 65,535 in the testbench (105,146 in the workload
run).

The register unit test kills mutant 21 (``PAGES_RECOMPRESSED is 0x10003,
expected 0x3``), because it takes ``PAGES_COMPRESSED`` past 65,535 while
``PAGES_RECOMPRESSED`` stays at 3. Applied by hand to every counter and every
read address one bit away (30 copies), the test as it stood killed only 10.
It now clears the counters, takes each one alone past 65,535 and reads all
ten after each, and kills all 30. The target ``mutant-counter-index`` of
``tests/unit/csr`` builds the ten copies in which a counter reads its
neighbour's upper half, the class of mutant 21, and requires each to fail a
counter check.

The engine's draw and survivors are those of release 1.1.1.

