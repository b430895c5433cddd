==========================
Keelback-CMP design review
==========================

Before design work the plan was reviewed by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show, each with its failing case.
Findings R1 to R9 come from that review, and the plan was fixed before the
RTL was written. The specification was then reviewed once more in the same
way, and the cases S1 to S5 are the faults of the plan that this second
review showed. The Keelback-CMP design plan and interface specification hold
every fix. After the first full pass through layout the plan was changed
(compressed limit, decompressor pace, token bound, engine clock balance and
corrected sizes), and the change was reviewed in the same way, with the
measured figures of the built design. Findings C1 to C4 come from that
review.

A finding is high when it corrupts a page, hangs the cluster or misses a
target, and medium when it costs margin, ratio or test coverage. The last
column names the testbench run or layout run that shows the fault is gone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page of zeros becomes one literal and one LZ4 match of about 4,090
       bytes, whose length the sequence header carries, so the decompressor
       sees it only at the pass end and rebuilds for another 1,024 cycles.
       The page buffer is held about 2,320 cycles and the cluster takes 14.1
       bytes per cycle. A long literal run ahead of a match is as late.
     - high
     - The cluster's own token format, in which literal and match tokens are
       short, so each token leaves the packer soon after its bytes and the
       verdict follows the pass closely.
     - workload run, with zero pages and long literal runs
   * - R2
     - The zero page ends in a match, while LZ4 wants its last 5 bytes as
       literals, so a host decoder rejects a page that the shadow
       decompressor passed.
     - high
     - The own format has no end-of-block rule, and the decompressor requires
       exactly the page's bytes.
     - workload run, in which the testbench decodes every compressed page
       with its own decoder
   * - R3
     - For pages packing to 225 words, the emitter's read burst and the next
       pass's writes meet on one single-port staging macro. Writes first
       gives 14.2 bytes per cycle, and reads first stalls the engine about
       215 cycles a page.
     - high
     - Each engine's ring is interleaved by word address over its own staging
       macro and its partner's, so each macro is read at most every second
       cycle and the writes fit between the reads. The emitter's read always
       goes first, and a write queue of 4 entries per macro holds the writes
       of both rings, sized from the engines' word spacing (design plan,
       section Staging rings).
     - workload run, with pages packing to 200 to 250 words, the staging
       ring's unit bench with partner rings writing one macro under
       continuous reads (``make -C tests/unit/stage mutant-read-refusal``
       requires a copy that refuses reads to fail), and
       ``scripts/stage_queue_bound.py``
   * - R4
     - With the ring full, a ready signal two register stages late lets a
       word land on an older page's first unread row, and that page leaves
       corrupt with no check to see it. After a flush a late word of the
       abandoned pass becomes the rerun's first. An expanding page that fills
       the ring is never freed, and the engine deadlocks.
     - high
     - Credits for free ring words on ``pk_``, a pass tag on ``pk_`` and
       ``vd_``, a flush acknowledgement, ring words freed on expansion and on
       a second mismatch, and skid buffers on ``cmp_`` and ``ref_``.
     - stalls run, with long ``m_axis_tready`` low periods and nearly
       incompressible pages, and inject run, with a mismatch while the next
       pass runs
   * - R5
     - One page after reset: the pipeline moved only with ``cmp_valid``, so
       the page's tail stayed between hash and select, no verdict came and
       the page never left. After any burst the last four pages stayed in.
     - high
     - The intake sends empty groups when no input waits, the pipeline stalls
       only for the packer and the token queue, and no decision depends on
       empty slots.
     - silence run, which sends a few pages and stops, and requires every
       page out within the design plan's page latency bound
   * - R6
     - Two copies in one output cycle read words 75 and 103, both in bank 3,
       so the cycle yields 2 bytes. At exactly 4 bytes a cycle the loss never
       comes back, and short matches at random distances give about 14.8
       bytes per cycle.
     - medium
     - The decompressor rebuilds up to 8 bytes a cycle from an 8-byte
       reference stream and reads its copy words ahead.
     - workload run, with many short matches at random distances
   * - R7
     - The sender ends a page with ``tlast`` on beat 250. Pages cut at 256
       beats then mix two source pages each until a core reset, and every
       ``tlast`` counts as an error.
     - high
     - A page ends at ``tlast`` or at beat 256, whichever comes first. A short
       page is padded, extra beats are dropped and the page is flagged.
     - framing run, with early, late and missing ``tlast``, checking the pages
       after each as the interface specification states
   * - R8
     - The macros alone draw 2.0 W/mm2 over the cluster and 2.8 W/mm2 over an
       engine. One feed point for each bump gave 2.7% of drop at 1.6 W/mm2 on
       this kit, which scales to about 3.4% here and 4.8% over the engines.
     - high
     - Feed points along the M9 straps under each pad, M8 and M9 widths sized
       from an IR run, and the drop limit shared out anew between the levels.
     - cluster IR run on the first floorplan, then sign-off's IR check at
       both levels
   * - R9
     - With three rows of four macros and 6 um channels, three channels in
       four face the back of the next macro, and their 630 nets can cross the
       westmost macro only on M6, which has about 450 free tracks there. Each
       channel also needs about 290 hold buffers.
     - medium
     - Three columns of four macros, each with a logic band on its pin side,
       and the macros clocked ahead of the flops that drive them.
     - engine placement and global route without overflow, and sign-off's
       timing at FF
   * - S1
     - Page ``k`` fails twice while ``m_axis_tready`` is low. If its discarded
       ring words are freed at once, their credits let the next pass write on
       around the ring onto the words of page ``k-4``, which is verified and
       still waiting to leave.
     - high
     - The free pointer moves strictly in ring order, so a discarded page's
       words are freed only after every older page's.
     - stalls run, in which pages 24 and 29 fail twice while the output is
       held and the next pass of their engine is already writing
   * - S2
     - A page that packs to nearly 4,096 bytes needs the whole ring, so its
       pass waits for the previous page's words to leave. If the
       decompressor stalled with the compressor, that page's verdict would
       never come and the engine would hang.
     - high
     - The decompressor keeps draining its token queue while the compressor
       waits for credit. The credit stall itself still costs throughput on
       such pages, and that stays open until a test shows how much.
     - stalls run, with pages packing to nearly 4,096 bytes, and the workload
       run's throughput figure
   * - S3
     - The decompressor gets the packed stream only in full 16-byte words. A
       page of long matches packs about 5 bytes for every 260 page bytes, so
       one word stands for about 800 page bytes, arrives long after its first
       token, and the last word comes only with the pass's end. The verdict
       then comes more than 100 cycles after the pass.
     - high
     - Packed bytes go to the decompressor as each token is packed, through a
       token queue of at least 160 bytes.
     - workload run, with zero pages and long-match pages against the page
       latency bound
   * - S4
     - Each group writes its bytes into the compressor window as it enters
       the engine. The next page's first groups then overwrite words 0 and 1
       while the last groups of the page before, a few stages behind, can
       still read them for a candidate, and the compare sees the wrong page.
     - high
     - Each group writes its bytes in the cycle of its own window reads, so a
       page's first write follows the last read of the page before.
     - workload run, with back-to-back pages compared exactly against the
       reference model
   * - S5
     - Injection applies to the engine's next two passes. Under continuous
       traffic the second injected pass is the later page's, which the flush
       abandons, so the rerun verifies clean, no second mismatch comes and the
       stored path is never exercised.
     - medium
     - Injection is tied to one page, whose first pass and, with a count of
       two, second pass carry the mask.
     - inject run with a count of two in continuous traffic, expecting form 2
   * - C1
     - The decompressor was sized on the densest token sequence, not on the
       densest copy sequence. Back-to-back 4-byte matches whose sources all
       lie in one window bank give one copy per cycle. A decompressor that
       serves 0.8 copies a cycle there fills its 200-byte queue after about
       500 cycles and then stalls the compressor, which the built design did
       for 124 cycles.
     - high
     - The plan states both worst cases, 1.6 tokens per cycle and one copy
       per cycle with every source in one bank, and the decompressor serves
       one copy every cycle with no idle cycle between copies.
     - clash stream (``clash_bytes_per_cycle``) and the assertion, in every
       run, that the compressor never stalls on a full token queue
   * - C2
     - A page that packs to 3,700 bytes and passes its check leaves
       compressed under the requirements' rule, but a fixed limit of 3,584
       bytes would store it. The limit is still needed, since a long stream
       of pages that pack to 225 to 255 words settles near 15.3 bytes per
       cycle without it.
     - high
     - The limit is a register field, 3,584 bytes after reset and up to
       4,095, which gives the requirements' rule. It is stated as a
       deviation, and pages stored for too little saving are counted apart
       from expansions.
     - pages of exactly 3,584 and 3,585 bytes, the near-full stream
       (``near_full_bytes_per_cycle``) at the reset value, and a stream with
       the limit at 4,095 compared exactly with the reference model
   * - C3
     - Every page packs to 224 words. Page ``k-1``'s emission ends 68 cycles
       after page ``k``'s pass end, so page ``k`` starts 48 cycles after its
       own verdict, and a bound counted from the verdict does not hold.
     - medium
     - The bound is stated as emission within 100 cycles of the page's pass
       end in steady operation, which is what the ring needs.
     - near-full stream, which checks the bound on every page
   * - C4
     - The power densities and the planned ``CANDIDATES`` value were left
       from the first estimate: 204 mW of macros over the 0.123 mm2 die is
       1.7 W/mm2, not 2.0, and 36 mW over an engine's 16,319 um2 is 2.2
       W/mm2, not 2.8.
     - low
     - Figures updated in the plan.
     - none needed, since the straps are sized from IR runs

Decompressor change after the freeze
====================================

The decompressor was changed after the RTL freeze for finding C1, so that it
serves one copy every cycle. It now cuts an operation of up to 8 bytes from
any rebuild position, with at most one copy from more than 16 bytes back, and
its parser takes a token only while the tokens that it holds need three cuts
or fewer. The change was reviewed by one reviewer who had no part in it, with
the requirements, the plan, the RTL and the run record of the decompressor's
pace. Token streams were worked through the RTL cycle by cycle and then run
in the decompressor's unit bench and in the cluster bench. Finding D1 comes
from that review.

The rebuilt bytes, the verdict, the one read per bank and cycle and the token
bound were found right for these streams: copies of distance 1 to 16 and
length 259 from every start lane, copies at distances 17 to 33 whose source
straddles two banks at every alignment, back-to-back 4-byte copies in one
bank and across one bank pair, 16-byte literals between copies, a last token
at byte 4095 and a token one byte past the page, error tokens (offset 0,
offset beyond the bytes rebuilt, length past 4096) behind an operation that
runs on, flushes inside passes of run-on operations, and a reference flipped
at one of 192 byte positions. An operation never runs past the page end or
into the next pass, because the parser rejects a token past byte 4096 and an
end record is never cut together with a token. No repeating token sequence
that was tried averages fewer than 4 bytes per operation, so back-to-back
4-byte copies from far back are rebuilt at exactly the compressor's rate, and
the literal bytes of a page are the only margin.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The rebuild waits for the reference word of every word that it
       finishes, and the token bound is asserted with those cycles left out.
       In the cluster bench's workload run the four decompressors wait 996
       cycles for reference words, and 11 tokens reach the output register 6
       or 7 cycles after their parse. In engine 2 a token parsed in engine
       cycle 28,635 is loaded in cycle 28,642, because words 8 and 12 of its
       page wait 3 cycles for their reference words. The stalls, inject and
       framing runs each have such tokens too, and every run passes.
     - high
     - Fixed. Finished words and end records wait for their reference words
       in a queue behind the rebuild, so only the verdict waits for the
       reference stream. Behind a failed pass's end record the parser waits
       for that pass's verdict. The token bound is asserted with every cycle
       counted. The queue has 4 entries, sized from the lag rule of the
       engine's ``ref_`` port, which the page buffer meets by reading the
       reference before the compress stream (design plan, section Reference
       lag).
     - the token bound and ``reference_lag`` assertions in all 12 cluster
       bench runs, the engine's unit bench with idle reference cycles, late
       starts and every word held to the rule's limit, which also fails if
       the rebuild ever waits for room (``make -f
       tests/unit/engine/Makefile mutant-word-queue`` requires a copy with 3
       entries to fail), and the page buffer's unit bench

Review of the reference word queue
==================================

The change for D1 was reviewed by one reviewer who had no part in it, with
the requirements, the plan, the RTL of the decompressor and the page buffer,
and the run record of the decompressor's pace. Cases were worked through the
RTL cycle by cycle and then run in the decompressor's unit bench and in the
cluster bench, with the cluster bench driven by crafted page streams as well
as its own cases.

These cases were found right, for the rebuilt bytes, the compare, the
verdict and the token bound: each pass's reference stream starting 1 to 7
cycles late (8 makes the rebuild wait one cycle, as the plan states), the
next pass's words queued behind the previous pass's end record, a mismatch
in the first word, in the last word and in a word still queued when the end
record arrives, the frame check with words queued and with reference streams
one word short and one word long, a flush with the queue full or holding an
end record, error tokens (offset 0, offset beyond the bytes produced, length
past 4096) ahead of the end record, and the queue full with a compare in the
same cycle. The room test counts the entry on its way and the entry that the
compare frees, so no entry is lost. Every failed pass's end
record carries its error flag to the compare and releases the parser hold,
and a flush clears the hold. The word queue delays a good pass's verdict by
at most a few cycles, and the workload run's near-full stream still meets
the 100-cycle emission bound on every page. The hold cannot deadlock against
a full token queue or a compressor waiting for credit, because the reference
stream does not depend on either.

In 28 cluster bench runs (the workload run and 27 runs of crafted streams
with zero runs near page ends and literal pages behind them) the token bound
never exceeded 5 cycles and the rebuild never waited for room, but the queue
was full with a word waiting in 35,511 engine cycles, each time saved by a
compare in the same cycle. The page buffer's RTL gives no bound on the
reference lag. The lag seen comes from two sources. At the start of a burst
the reference skid buffer, whose ready returns at 3 of its 8 entries through
a 5-cycle loop, runs dry for 2 cycles. Then every reference row read that a
compress read of the same macro takes costs one word, because the reference
reader keeps only two rows ahead and needs a grant every second cycle. After
one such loss the two readers interleave, so the traces show a lag of exactly
3 words. A second loss in one burst needs the compress reads to change phase
(a pause of the compress stream) or the reference reader to move to the next
page's macro during the burst. No run showed it, so the 5 entries are a
measured size without margin, as the plan says, and not a derived one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D2
     - A page of zeros with 21 scattered bytes of value 1 to 15 is
       injected with byte mask 1. Its packed stream with bit 0 of the first
       header flipped parses into valid tokens to its end and rebuilds only
       3,158 bytes, so the error shows only at the end record, and the
       verdict then waits for the other 118 reference words. The parser is
       held all that time. With packer-paced passes of random bytes behind
       it the unit bench counts 102 cycles of packer stall (93 before the
       change), and in the cluster bench the next pass's tokens wait up to
       142 cycles in the token queue, against 32 without the injection. The
       plan's statement that the wait is over before the next pass's tokens
       arrive is wrong for such a pass.
     - medium
     - Open. Only injection gives a token error, and no byte is corrupted.
       Either the engine tells the page buffer to drop the rest of a failed
       pass's reference stream, or the plan states a hold of up to 512
       cycles after a token error, during which the compressor may stall,
       and the no-stall check leaves out the pass behind it. The plan states
       the hold and the verdict delay of such a pass, and the interface
       specification its latency allowance, but the no-stall check still
       counts the pass behind it, so the finding stays open.
     - ``make -C tests/unit/decomp known-miss``, a pass of that page with
       byte mask 1 followed by packer-paced random pages, which fails the
       no-stall check with 102 cycles of packer stall and is kept as a
       listed miss outside the unit bench's passing runs

Input hold after release 1.1
============================

The input slice was changed after release 1.1 so that it holds a page's
first beat at the pins until the page's buffer is free. The change was
reviewed by one reviewer who had no part in it, with the requirements, the
plan, the interface specification, the RTL of the slice and the units
around it, and the testbench. The reviewer worked cases through the slice
and the distributor cycle by cycle, ran the testbench before and after the
change at 1.25, 1.111, 1.1 and 1.0 ns, ran a bench of the slice and the
distributor, and synthesized both versions. Findings H1 to H4 come from
that review.

The slice was found right for these cases: reset and the first beats after
it, back-to-back full pages with free buffers (one beat a cycle), a busy
buffer that turns free (the first beat is taken two cycles later than
before), the buffer that the hold checks against the one that the
distributor writes for pages of 1 to 300 beats with and without ``tlast``,
a core reset at random and in the cycle the hold releases, dropped beats,
register writes that land while a first beat is held, and the
``INPUT_STALLS`` count. Not covered: hold at FF on the new paths, scan
shift and four-state runs of the new netlist (the own checks of the release
run cover them), and a race of an ``INJECT`` write against the held beat
beyond the testbench's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In the silence run the last beat of page 20 leaves in the same
       cycle before and after the change. Only the cycle in which its first
       beat is accepted moves, by 78 cycles. Counted from the cycle in
       which the sender first offers that beat, the page takes 2,043 cycles
       at 1.25 ns, 2,047 at 1.111 ns and 2,051 at 1.1 ns, so the margin seen
       by the sender is one cycle at 900 MHz and still shrinks as the clock
       rises. The cause is the buffer of page 12, which is stored after two
       mismatches and holds the buffer until its emission ends.
     - medium
     - The interface specification now states the latency bound and that
       it runs from the first accepted beat, and the plan gives the figures
       from the sender's side. The cause is not changed in this release.
     - the silence run, which counts from the accepted beat; the run record
       *Input hold for busy page buffers*
   * - H2
     - Seven full pages, two one-beat pages, then a page of literal runs,
       with ``m_axis_tready`` high and no mismatch. The slice takes the two
       short pages' beats and the third page's first beat while the first
       short page is padded. That beat waits about 510 cycles behind both
       paddings, and the page leaves 2,112 cycles after it, over the
       2,048-cycle bound. The same happens without the change. A page that
       packs to 220 words gives 2,079 cycles, a random page 2,082.
     - medium
     - Fixed after release 1.1.1: the input slice also holds a first beat
       while a short page ahead of it is padded, at one input cycle a short
       page (section Padding hold after release 1.1.1). The page now leaves
       1,602 cycles after its first accepted beat.
     - ``make test-short-pages``, which runs the case
       ``tests/cases/short_pages`` at both clock periods
   * - H3
     - Three statements of the specification's new section on input flow
       fail around short pages. A full page after a one-beat page has two
       beats accepted and then ``s_axis_tready`` low for about 253 cycles
       in mid-page. A full page behind a one-beat and a two-beat page waits
       255 cycles at the pins with its buffer free. Two one-beat pages in a
       row make its first beat wait about 510 cycles, not 255. The page
       number counts the pages that the cluster frames, not those sent.
     - low
     - The section was reworded with the padding exception on each
       statement and the pages numbered as framed.
     - the unit bench of the input slice (short pages, dropped beats,
       holds and the random runs)
   * - H4
     - After synthesis against 1.111 ns, the cluster's worst path is
       ``s_axis_tvalid`` to the slice's ready register, -143 ps with ideal
       clocks through 10 cells (5 before), because the hold adds the choice
       of the next page's buffer behind the pins.
     - low
     - None needed. On the routed layout the path has +104.6 ps at SS
       against the 900 MHz constraints, with 7 of its 11 cells SLVT.
     - ``make path-classes-cluster`` on the sign-off run's SS parasitics
       (class AXI input)

Padding hold after release 1.1.1
================================

The input slice was changed after release 1.1.1 so that it also holds a
page's first beat at the pins while a short page ahead of it is being
padded, up to the padding's last zero row. The change was reviewed by one
reviewer who had no part in it, with the requirements, the plan, the
interface specification, the RTL of the slice and the distributor, and the
testbench. The reviewer traced the slice cycle by cycle with the
distributor's ready logic, ran the locked testbench's 12 runs at 1.25 and
1.111 ns on the new slice (24 of 24 passed), ran 20 random mixes of 80 pages
with short pages of 1 to 255 beats (worst page 1,612 cycles), and
synthesized the slice alone. Findings P1 to P4 come from that review.

The slice was found right for these cases: one-beat, two-beat and
255-beat pages between full pages (the page behind waits 256, 255 and 2
cycles, and the row counter is 255 whenever the hold falls), sixteen
one-beat pages in a row (257 cycles each, and every first beat spends one
cycle in the slice), a short page before a 300-beat page and a 256-beat
page without ``tlast`` before a short page, a busy buffer that turns free
before and after the padding ends, a core reset during padding and in the
cycle the ready rises, register writes that land while a first beat is held
(they go with the held page), the ``INPUT_STALLS`` count, and the four
throughput figures (16.0 at both periods). Not covered: hold at FF and the
routed timing (the release run's sign-off covers them), gate-level, scan
and four-state runs of the new netlist, a register write racing the accept
edge through the register crossing at the top, and the reset runs with
short pages in the traffic beyond the core reset run at seeds 6 to 8.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``COMPRESSED_LIMIT`` written to 0xFFF, then 90 pages that each pack
       to 255 words, with ``m_axis_tready`` high and no mismatch. Every page
       is kept compressed, each pass waits for ring credit, and page 42
       leaves 2,063 cycles after its first accepted beat. The latency
       levels off near 2,400 cycles (2,413 at page 74). The old slice gives
       the same figures, but the changed text stated the bound without that
       condition.
     - medium
     - The interface specification bounds the latency at the limit's reset
       value and gives the measured figure for the raised limit. The plan
       says the same. The latency at raised limits is a listed miss.
     - ``make known-miss-full-limit``, which runs the case
       ``tests/cases/full_limit`` and fails from page 42 on
   * - P2
     - In the locked inject run, page 6 leaves 2,306 cycles after its first
       beat with its own pass matched and ``m_axis_tready`` high, because
       page 5 had a mismatch. A sender that pauses inside a page also
       breaks the bound as written. The testbench allows both, the
       specification did not say so.
     - low
     - The specification now states the testbench's rule: latency less the
       sender's pauses inside the page, no mismatch on the page or the seven
       before it, and 1,124 cycles more for each second pass (1,380 for a
       stored page).
     - the testbench's runs as released
   * - P3
     - Synthesized alone against 1.111 ns with ideal clocks, the path from
       ``s_axis_tvalid`` to the slice's ready register lost 20 to 90 ps,
       because the short page's last beat at the pins was part of the
       padding term inside the first-beat condition.
     - low
     - That term now stands apart in the ready register's expression, which
       the reviewer found equal in every register and output. The slice's
       unit bench gives the same counts before and after.
     - ``make path-classes-cluster`` on the sign-off run's SS parasitics
       (class AXI input)
   * - P4
     - The README and finding H2 still named ``make known-miss-short-pages``,
       which the change removed.
     - low
     - Both now name ``make test-short-pages``.
     - the documents


Spare cells and metal-only ECO (release 1.2)
============================================

Before release 1.2 the plan for spare cells in both levels and for a
scripted metal-only ECO stage was reviewed with the requirements and the
plan alone. Findings S1 to S4 come from that review. The review found these
points right: equivalence and the netlist's structure checks pass over
spares whose inputs are tied and whose outputs are open, tied spare flops
leave no unconstrained endpoint, RVT and LVT spares can only lower the SLVT
share, power and IR drop move by the share of mostly idle cells, the scan
shift and four-state checks do not see the spares, four groups in each of
the engine's 21 um bands meet the distance rule, a revision's configuration
may include the locked cluster limits and read the engines' runs, and a
frozen keep list without ``netlist`` and ``logic`` is what a metal-only
change needs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Revision B's netlist reads ``0x4B430002``, but the testbench,
       coverage, mutants and the RTL equivalence build the RTL that the
       design description names, which has no parameter, and the sign-off
       command takes no override. The RTL check then fails on
       ``reg_rdata[0]`` and ``reg_rdata[1]``, and every bench run fails on
       either the RTL or the netlists.
     - high
     - ``eco/rev_b/`` holds source patches that make applies to copies of
       ``cl_regport.sv`` and the testbench under ``build/``, and the design
       description ``designs/cluster_rev_b.json`` names the copies.
     - ``make signoff-rev-b``: ``cluster_rev_b`` and ``cluster_rev_b_900``
   * - S2
     - A plusarg for the expected identifier would need an edit of the
       locked testbench, which fails the lock check in every configuration
       and in CI.
     - high
     - The released testbench is unchanged. Only revision B's patched copy
       carries the new constant.
     - the lock check in every configuration and in CI
   * - S3
     - Spares placed between global and detailed placement land in the
       placed DEF that CI's floorplan check reads. A spare ``DFFHQN`` fails
       its rule that every flop is a scan flop, and a spare ``SDFH`` off the
       chains fails the chain rules. Placed before the stitch, the spares
       are collected into chains, and the stitch stops on the ``DFFHQN``,
       which has no scan input.
     - high
     - Spares are inserted after the stitch under the prefix ``spare_``,
       which the chain collection and the floorplan check skip.
     - CI's engine placement and its floorplan check, with spares in
   * - S4
     - A boundary register of ``u_engine0`` at the mid-height of its group
       of buffers lies about 70 um from the centre column and 43 um from
       the nearest row above or below the group, so about 120 boundary
       registers for each engine would be beyond 25 um of any group if the
       strips and pin channels took none.
     - medium
     - Each strip and outer pin channel takes one group at mid-height where
       the distance needs it, and at most one.
     - the own layout report's largest distance at each level

Cluster area recovery (release 1.3)
===================================

Before release 1.3 the plan to stand the spine's twelve buffers in four
columns of three was reviewed with the requirements, the whole plan, the
built layout of release 1.2 (floorplan, grid, IR and spare scripts, run
records and integration notes) and the macro and technology LEFs. Findings
A1 to A3 come from that review. The review found these points right: end
zones of about 32.5 um hold several times the rows that the emitter, the
stream slices, the input stage and the register port need, the 283 south and
118 north pins fit the spine's edges, the power density rises by about 14%
while the pads for each rail fall from 42 to 36, which keeps the IR drop
well inside the 2.5% share, the spare rule is tight but not shown to fail,
the emitter's longest staging read gets shorter, and revision B's patch
names synthesized cells that the new floorplan does not touch. The boundary
skew could not be derived without a tree build.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The flow cuts rows 2 um from both vertical edges of every macro and
       engine, so a 6 um strip keeps 2 um of rows. The boundary strip of one
       engine holds about 270 port registers with their output inverters
       (about 103 um2) against 150 um2 of rows beside its pins, and a
       staging buffer's write queue (about 544 flops, 198 um2) does not fit
       a 6 um band at all.
     - high
     - Each zone is its halos plus its rows. The boundary strip stays 8 um,
       the staging buffers face the centre column, and the widths are fixed
       on a placed trial with the fill of every zone by unit. The trial put
       the 8 um band at its placement density (59.6%), so the band takes
       10 um.
     - ``make zone-fill-cluster`` on the placed trials and the release
       layout, in the run record "Cluster area recovery"
   * - A2
     - At the die's height the 110,000 um2 goal allows 337.26 um of width.
       The first widths left 1.6% under it, less than one step back to the
       8 um zones.
     - high
     - The plan takes the layout with the most margin. The 10 um band that
       the placed trial asked for gives 331.9 um and 108,247 um2, 1.6% under
       the goal and 18 um under the chip's 350 um pitch.
     - ``die_area_um2`` in ``cluster`` and ``cluster_900``, and the pitch in
       the integration notes
   * - A3
     - M5 and M7 are vertical, so the buses that cross a column from east to
       west use M6 alone. About 545 nets cross an inner column in one row,
       against about 1,020 M6 tracks over 84 um after the straps and the
       router's 10% reserve.
     - low
     - Corrected in the plan, with the crossings counted per macro on the
       placement.
     - global route overflow 0 and the M6 crossings of
       ``make zone-fill-cluster``, in the run record "Cluster area recovery"

Power recovery (release 1.4)
============================

Before release 1.4 the plan to gate each macro clock pin on its enable, and
register banks where the breakdown shows a saving, was reviewed with the
requirements, the whole plan, the built design of release 1.3 (RTL, SRAM and
clock gate wrappers, macro models, tree stage and run records), the sign-off
command's documentation and the macros' and cells' Liberty views. Findings R1
to R4 come from that review. The review found these points right: 2.152 mW
for each clock pin at 800 MHz and 2.421 mW at 900 MHz, the four targets as
90% of release 1.3, the macro models acting only under their enables (so a
gate on exactly those enables changes no function), a read and a write of
one row in one cycle staying safe with separately gated ``rclk`` and
``wclk``, the engine's enables being low in reset, the cluster's macro
enables coming from registers, and sign-off's power taking the clock pins'
activity from the final netlist's workload run, so that gating shows in the
figure.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A register gate (``ICGx1``) into one 25 fF macro clock pin gives
       about 357 ps of slew at SS and 209 ps at TT, against the 60 ps that
       sign-off allows at a clock pin at TT, and a lead asked at the gate's
       clock pin is not built.
     - high
     - Each macro pin has its own ``ICGx5`` (LVT) behind
       ``macro_clock_gate``, held at its size from placement on, since the
       tree sizes clock gates by load, placed at its pin, and its net left
       out of the tree, which otherwise put a clock buffer behind it. The
       lead is asked on the macro pins, the tree builds it ahead of the
       gate, and the flow checks the advance at the macro pins.
     - the engine: sign-off's clocks and electrical checks at both grades
       (SIGNOFF PASS), the flow's advance check (36.5 ps at FF) and the
       macro pins' slew (at most 37.1 ps at TT); the cluster: the flow's
       advance check only, since its layout is not closed (run record
       "Power recovery")
   * - R2
     - A gate in front of registers with a synchronous reset keeps them from
       resetting when no load comes during the reset, so a counter would
       read its old value after a core reset.
     - medium
     - The bucket's valid bits and the counters' halves are behind gates
       that open on the reset too.
     - the counter unit test after a reset without events and its copy with
       the reset left out of the gates (``make -C tests/unit/csr
       mutant-reset-gate``), the four-state reset check's counter reads on
       the RTL, and the testbench's reset runs in the engine's sign-off
   * - R3
     - A gate enabled by a grant of the cycle before leaves the banks of the
       next group shut, which then compare stale words.
     - medium
     - Only the stage's registered valid would cover every access of a
       cycle. Every gate enable of the engine met 900 MHz on its own enable
       (worst +67.9 ps), so no port uses a wider one and no wrapper needs the
       assertion. The cluster's enables come from registers.
     - the gate-enable path classes of the engine's finished layout at
       1.111 ns, in the run record "Power recovery"; the cluster's are not
       measured on a routed layout
   * - R4
     - The first savings figures left out the fixed adder per macro, split
       the read ports wrongly and put leakage under 1%.
     - low
     - The plan derives the saving of each port from its measured duty.
     - ``scripts/power_breakdown.py`` and ``scripts/port_duty.py`` on the
       release 1.3 runs and on the engine's runs of this work, in the run
       record "Power recovery"

Reference read order, lag rule and staging write queue
======================================================

Three changes were reviewed by one reviewer who had no part in them, with the
requirements, the plan, the interface specification and the RTL. They are
the reference read ahead of the compress read in the page buffer, the lag
rule at the engine's ``ref_`` port with the 4-entry word queue derived from
it, and the staging write queue that never refuses the emitter's read. Cases
were traced through the RTL cycle by cycle. The engine's unit bench was run
with a probe on the engine's ports and the decompressor, with the shipped
vectors, with crafted pages of 1-byte literals and 7-byte matches that end on
the last byte of a reference word, and with credit held back for long
stretches and then returned every cycle. The staging queue was checked by an
exhaustive search over every word pattern that the spacing rule allows for
both engines of a macro pair, with a read every second cycle and two reads
in a row at a switch of rings.

These points were found right:

* The page buffer's compress row is asked for in the cycle after the row in
  front of it is used up, and it lands one cycle before its first word is
  sent, so one refused read costs no word. The reference reader asks in two
  cycles running only when it starts with no row in hand (after reset, after
  a flush, or after it was idle), and then the compress reader holds rows 0
  and 1 of that page and asks again 4 cycles after the pass start at the
  earliest. No compress read is refused twice, and the fill and raw reads
  never take a cycle from either reader.
* With the reader free, reference word 0 reaches the port 3 cycles after
  ``ctl_start`` and 2 cycles after compress word 1, so the lag rule holds
  with 16 cycles to spare. Once a word is owed, the page buffer offers one
  in every cycle in which ``ref_ready`` was high 2 cycles before, which is
  one cycle earlier than the rule needs.
* No finished word left the rebuild earlier than 14 cycles after its
  compress word 2k+1, in any run (6,144 words of the shipped vectors and
  2,048 of the crafted pages, with the stream at pace and with credit
  stalls). The last word of a page takes 5 cycles to the group register as
  well, because groups 1021 to 1023 all wait for compress word 1023.
* The reference buffer runs dry for at most 2 cycles at the start of a burst,
  and a cycle model of the word queue, with a reference source that fills
  the buffer ahead of a 259-byte match and then holds every word back to the
  limit, never made the rebuild wait with 4 entries.
* The packer's words kept to the spacing rule in every run. The densest
  stretches seen were 2 words in 2 to 4 cycles, 3 words in 5 to 8 cycles
  and 10 words in 30 cycles, against 3, 4 and 12 that the rule allows.
* Under the spacing rule the staging write queue never holds more than 4
  entries, as long as two reads in a row on one macro come at least 3 cycles
  apart. A ring switch between partner rings happens once in four pages, and
  a page takes at least 6 words. The bound of 4 is exact. It is reached when
  both engines send words in the same cycle twice within 3 cycles, and a
  rule of (L + 9) / 3 would need 5 entries.

The margins are small. The word queue and the staging write queue each reach
their full size in the worst case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The reference buffer's comment says that ready drops once five
       entries are taken, but ``READY_LIMIT`` is 3, so ready drops at the
       fourth entry and leaves the four entries that words in flight need.
       The plan's derivation of the dry cycles uses the code's value.
     - low
     - Fixed. The comment gives four entries.
     - none needed
   * - V2
     - The plan says that the reference reader starts with the pass. A pass
       that starts while the reader still reads the previous page (for
       example behind a page that ends in a long match) sets
       ``ref_wait_valid``, and its word 0 reaches the port later than 3
       cycles after ``ctl_start``. The rule still holds, because the
       previous page's owed words go out in every cycle that ready allows.
     - low
     - Fixed. The plan gives word 0's timing for a free reader, and for a
       reader that still sends the previous page, right after that page's
       last word.
     - the page buffer's unit bench and ``reference_lag`` in every cluster
       run
   * - V3
     - The 4-entry staging write queue depends on a spacing rule that is
       not yet asserted, and the rule leaves no entry to spare. Under the
       slightly looser rule (L + 9) / 3 the queue fills to 5 with reads every
       second cycle. Since the emitter's read is no longer refused, a denser
       stream would overwrite an entry, and only ``queue_room`` would show
       it, in a run that happened to produce that stream.
     - medium
     - Fixed. The packer asserts the rule at its output (``word_spacing``),
       and the plan derives the bound of 4 in section Staging rings, which
       ``scripts/stage_queue_bound.py`` searches again in CI.
     - ``word_spacing`` in the engine's unit bench and in every cluster
       run, and ``scripts/stage_queue_bound.py``

Case: a reader of ``eng_decomp_refbuf`` checks the plan's dry-cycle count
against the comment above ``READY_LIMIT``. The comment gives five entries,
but the registered ready is ``count_next <= 3``, so ready falls when the
fourth entry is taken. Eight entries less four leaves exactly the four words
that can still be in flight, which is what the plan uses.

Case: the decompressor of page P is behind a long match at the end of the
page, so ``ref_ready`` is low and the reference reader still holds rows of P
when P+1's first compress word is sent. ``pass_start`` then sets
``ref_wait_valid``, and the reader takes P+1 only after the grant of P's row
255. P+1's word 0 reaches the port that many cycles after ``ctl_start``
plus 3, not at ``ctl_start`` plus 3. Every word in between is an owed word
of P, offered whenever ready allows, so ``reference_lag`` does not fire.

Case: both engines of a macro pair send words in cycles 3, 4, 5, 7 and 8,
five words in six cycles, each engine's even and odd words landing on the
macro in cycles 3, 5 and 8. The emitter reads the macro in cycle 4 and, at a
switch between partner rings, in cycles 6 and 7. The queue then holds 5
entries in cycle 8. The rule of the change allows only four words in those
six cycles, and under it the worst fill found is exactly 4 (two words in
cycle 1 and two in cycle 3 with a read in cycle 2). The packer's densest
stretches in the runs were well inside the rule, which the reviewed change
did not yet assert.
