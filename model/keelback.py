# Keelback-CMP reference model

PAGE_BYTES = 4096
GROUPS = PAGE_BYTES // 4
LAST_LOOKUP = PAGE_BYTES - 4
MAX_MATCH = 259
MAX_LITERAL = 16


class DecodeError(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind


class EngineResult:
    def __init__(self, packed, lookup_drops, candidate_drops):
        self.packed = bytes(packed)
        self.expanded = len(packed) >= PAGE_BYTES
        self.packed_length = min(len(packed), PAGE_BYTES)
        self.lookup_drops = lookup_drops
        self.candidate_drops = candidate_drops

    def __repr__(self):
        return ("EngineResult(packed_length=%d, expanded=%s, lookup_drops=%d, candidate_drops=%d)"
                % (self.packed_length, self.expanded, self.lookup_drops, self.candidate_drops))


def mix(word):
    rotate13 = ((word << 13) | (word >> 19)) & 0xFFFFFFFF
    rotate22 = ((word << 22) | (word >> 10)) & 0xFFFFFFFF
    return word ^ rotate13 ^ rotate22


def tag_bits(candidates):
    if candidates not in (1, 2, 4):
        raise ValueError("candidates must be 1, 2 or 4, not %r" % (candidates,))
    return min(64 // candidates - 12, 23)


def emit_literals(out, literals):
    out.append(len(literals) - 1)
    out += literals
    literals.clear()


def emit_match(out, offset, length):
    if length <= 10:
        out.append(0x80 | ((length - 4) << 4) | (offset >> 8))
        out.append(offset & 0xFF)
    else:
        out.append(0xF0 | (offset >> 8))
        out.append(offset & 0xFF)
        out.append(length - 11)


def compress_page(page, candidates=2):
    page = bytes(page)
    if len(page) != PAGE_BYTES:
        raise ValueError("a page is %d bytes, not %d" % (PAGE_BYTES, len(page)))
    tag_mask = (1 << tag_bits(candidates)) - 1

    # hash every position that has a lookup
    buckets = []
    tags = []
    for p in range(LAST_LOOKUP + 1):
        m = mix(page[p] | page[p + 1] << 8 | page[p + 2] << 16 | page[p + 3] << 24)
        buckets.append(m & 511)
        tags.append((m >> 9) & tag_mask)

    # read eight bytes at every position, zero past the page end
    padded = page + bytes(8)
    words = [int.from_bytes(padded[p:p + 8], "little") for p in range(PAGE_BYTES)]

    table = [[] for _ in range(512)]
    lookup_drops = 0
    candidate_drops = 0
    out = bytearray()
    literals = bytearray()

    # keep the select state after groups g-1 and g-2
    have_match = False
    running = False
    match_start = match_offset = match_length = 0
    previous = (False, 0, 0, 0)
    older = (False, 0, 0, 0)

    for g in range(GROUPS):
        base = 4 * g
        end = base + 4

        # look up and insert, lowest lane first per bank
        lane_candidates = [(), (), (), ()]
        banks_taken = 0
        for lane in range(4):
            p = base + lane
            if p > LAST_LOOKUP:
                break
            bucket = buckets[p]
            bank_bit = 1 << (bucket & 3)
            if banks_taken & bank_bit:
                lookup_drops += 1
                continue
            banks_taken |= bank_bit
            tag = tags[p]
            entries = table[bucket]
            found = [q for q, entry_tag in entries if entry_tag == tag and q < p]
            if found:
                lane_candidates[lane] = found
            entries.insert(0, (p, tag))
            if len(entries) > candidates:
                entries.pop()

        # grant the extension words of the match running after group g-2
        granted = [-1, -1, -1, -1]
        old_running, old_start, old_length, old_offset = older
        if old_running and old_start + old_length < end:
            first = (base - old_offset) >> 3
            last = (min(end - 1 - old_offset, base - 1)) >> 3
            for word in range(first, last + 1):
                granted[word & 3] = word

        # grant candidates and compare them
        best = [None, None, None, None]
        for lane in range(4):
            found = lane_candidates[lane]
            if not found:
                continue
            p = base + lane
            limit = PAGE_BYTES - p
            lane_best = None
            for q in found:
                word = q >> 3
                bank = word & 3
                if granted[bank] != -1 and granted[bank] != word:
                    candidate_drops += 1
                    continue
                if q & 7 and (word + 1) << 3 < base:
                    next_bank = (word + 1) & 3
                    if granted[next_bank] != -1 and granted[next_bank] != word + 1:
                        candidate_drops += 1
                        continue
                    granted[next_bank] = word + 1
                granted[bank] = word
                difference = words[q] ^ words[p]
                if difference:
                    length = ((difference & -difference).bit_length() - 1) >> 3
                else:
                    length = 8
                if length > limit:
                    length = limit
                if length < 4:
                    continue
                if lane_best is None or length > lane_best[0] or (length == lane_best[0] and q > lane_best[1]):
                    lane_best = (length, q)
            best[lane] = lane_best

        # extend the running match
        if running and match_start + match_length < end:
            t = match_start + match_length
            while t < end:
                if page[t] != page[t - match_offset]:
                    running = False
                    break
                match_length += 1
                t += 1
                if match_length == MAX_MATCH or t == PAGE_BYTES:
                    running = False
                    break
            if not running:
                emit_match(out, match_offset, match_length)

        # start a match or collect literals
        position = base
        if have_match and match_start + match_length > base:
            position = match_start + match_length
        while position < end:
            choice = best[position - base]
            if choice is not None:
                if literals:
                    emit_literals(out, literals)
                have_match = True
                match_start = position
                match_length, q = choice
                match_offset = position - q
                running = match_length == 8 and position + 8 < PAGE_BYTES
                if not running:
                    emit_match(out, match_offset, match_length)
                break
            literals.append(page[position])
            if len(literals) == MAX_LITERAL:
                emit_literals(out, literals)
            position += 1

        older = previous
        previous = (running, match_start, match_length, match_offset)

    # close the last literal token
    if running:
        raise AssertionError("match still running after the last group")
    if literals:
        emit_literals(out, literals)
    return EngineResult(out, lookup_drops, candidate_drops)


def decode(packed):
    packed = bytes(packed)
    out = bytearray()
    index = 0
    size = len(packed)
    while len(out) < PAGE_BYTES:
        if index >= size:
            raise DecodeError("short", "stream ends at page byte %d" % len(out))
        header = packed[index]

        # copy a literal token
        if header & 0x80 == 0:
            if header & 0x70:
                raise DecodeError("literal_header", "literal header 0x%02x at stream byte %d" % (header, index))
            count = (header & 0x0F) + 1
            if index + 1 + count > size:
                raise DecodeError("short", "stream ends inside a literal at stream byte %d" % index)
            if len(out) + count > PAGE_BYTES:
                raise DecodeError("overrun", "literal at stream byte %d passes byte 4096" % index)
            out += packed[index + 1:index + 1 + count]
            index += 1 + count
            continue

        # copy a match token
        code = (header >> 4) & 7
        token_size = 3 if code == 7 else 2
        if index + token_size > size:
            raise DecodeError("short", "stream ends inside a match at stream byte %d" % index)
        offset = ((header & 0x0F) << 8) | packed[index + 1]
        if code == 7:
            extra = packed[index + 2]
            if extra > 248:
                raise DecodeError("long_length", "long match length byte %d at stream byte %d" % (extra, index))
            length = extra + 11
        else:
            length = code + 4
        if offset == 0:
            raise DecodeError("offset_zero", "offset 0 at stream byte %d" % index)
        if offset > len(out):
            raise DecodeError("offset_far", "offset %d beyond %d rebuilt bytes at stream byte %d"
                              % (offset, len(out), index))
        if len(out) + length > PAGE_BYTES:
            raise DecodeError("overrun", "match at stream byte %d passes byte 4096" % index)
        source = len(out) - offset
        if offset >= length:
            out += out[source:source + length]
        else:
            for k in range(length):
                out.append(out[source + k])
        index += token_size

    if index != size:
        raise DecodeError("long", "stream goes on for %d bytes after page byte 4096" % (size - index))
    return bytes(out)


def verdict(packed, reference, inject_mask=0, limit=PAGE_BYTES - 1):
    if len(packed) >= PAGE_BYTES:
        return "expand"
    if len(packed) > limit:
        return "limit"
    stream = bytearray(packed)
    if inject_mask & 1 and len(stream) > 0:
        stream[0] ^= 1
    if inject_mask & 2 and len(stream) > 1:
        stream[1] ^= 1
    try:
        rebuilt = decode(stream)
    except DecodeError:
        return "mismatch"
    return "match" if rebuilt == bytes(reference) else "mismatch"


FORM_COMPRESSED = 0
FORM_RECOMPRESSED = 1
FORM_STORED = 2

CHECK_EXACT = 0
CHECK_AT_LEAST = 1
CHECK_NONE = 2

CONTROL = 0x10
INJECT = 0x14
COMPRESSED_LIMIT = 0x18
LIMIT_RESET = 3584
COUNTERS = [
    (0x20, "PAGES_COMPRESSED"),
    (0x24, "PAGES_RECOMPRESSED"),
    (0x28, "PAGES_STORED"),
    (0x2C, "MISMATCHES"),
    (0x30, "EXPANSIONS"),
    (0x34, "FRAMING_ERRORS"),
    (0x38, "DROPPED_LOOKUPS"),
    (0x3C, "DROPPED_CANDIDATES"),
    (0x40, "INPUT_STALLS"),
    (0x44, "LOW_SAVINGS"),
]
COUNTER_INDEX = {name: index for index, (address, name) in enumerate(COUNTERS)}
BEATS_PER_PAGE = PAGE_BYTES // 16


class Beat:
    def __init__(self, data, keep, user, last):
        self.data = bytes(data)
        self.keep = keep
        self.user = user
        self.last = last

    def __eq__(self, other):
        return (self.data, self.keep, self.user, self.last) == (other.data, other.keep, other.user, other.last)

    def __repr__(self):
        return "Beat(%s, keep=%04x, user=%d, last=%d)" % (self.data.hex(), self.keep, self.user, self.last)


class PageRecord:
    def __init__(self, index, engine, store_all, injection, limit=LIMIT_RESET):
        self.index = index
        self.engine = engine
        self.store_all = store_all
        self.injection = injection
        self.limit = limit
        self.data = b""
        self.framing_error = False
        self.verdicts = []
        self.form = None
        self.packed_length = None

    def __repr__(self):
        return ("PageRecord(%d, engine=%d, form=%s, flag=%d, store_all=%d, injection=%s, limit=%d, verdicts=%s, "
                "packed=%s)"
                % (self.index, self.engine, self.form, self.framing_error, self.store_all, self.injection,
                   self.limit, self.verdicts, self.packed_length))


class ClusterResult:
    def __init__(self, beats, counters, checks, pages):
        self.beats = beats
        self.counters = counters
        self.checks = checks
        self.pages = pages


class Cluster:
    def __init__(self, candidates=2):
        tag_bits(candidates)
        self.candidates = candidates
        self.control = 0
        self.limit = LIMIT_RESET
        self.injection = None
        self.counters = [0] * len(COUNTERS)
        self.checks = [CHECK_EXACT] * len(COUNTERS)
        self.checks[COUNTER_INDEX["INPUT_STALLS"]] = CHECK_NONE
        self.pages = []
        self.beats = []
        self.current = None
        self.collected = bytearray()
        self.dropping = False

    def write(self, address, data):
        data &= 0xFFFFFFFF

        # set the configuration
        if address == CONTROL:
            self.control = data
            return
        if address == INJECT:
            passes = (data >> 2) & 3
            # Treat a count of three as two, as the register map states
            passes = min(passes, 2)
            self.injection = None if passes == 0 else (data & 3, passes, (data >> 4) & 3)
            return
        if address == COMPRESSED_LIMIT:
            self.limit = data & 0xFFF
            return

        # Clear the counter. Pages sent before the write may still be in flight,
        # so the count after it is only a lower bound.
        for index, (counter_address, name) in enumerate(COUNTERS):
            if address == counter_address:
                self.counters[index] = 0
                if self.pages and self.checks[index] == CHECK_EXACT:
                    self.checks[index] = CHECK_AT_LEAST

    def page_starting(self):
        return self.current is None and not self.dropping

    def beat(self, data, last):
        data = bytes(data)
        if len(data) != 16:
            raise ValueError("a beat is 16 bytes")

        # drop beats after a page that reached 256 beats without tlast
        if self.dropping:
            if last:
                self.dropping = False
            return

        # open a page at its first beat
        if self.current is None:
            index = len(self.pages)
            engine = index % 4
            store_all = bool(self.control & 1)
            injection = None
            if self.injection is not None and self.injection[0] == engine and not store_all:
                injection = self.injection[1:]
                self.injection = None
            self.current = PageRecord(index, engine, store_all, injection, self.limit)
            self.pages.append(self.current)
            self.collected = bytearray()

        # close it at tlast or beat 256
        self.collected += data
        if last or len(self.collected) == PAGE_BYTES:
            page = self.current
            page.framing_error = len(self.collected) < PAGE_BYTES or not last
            self.dropping = not last
            page.data = bytes(self.collected) + bytes(PAGE_BYTES - len(self.collected))
            self.current = None
            self.finish(page)

    def count(self, name, amount=1):
        index = COUNTER_INDEX[name]
        self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    def run_pass(self, page, result, mask):
        self.count("DROPPED_LOOKUPS", result.lookup_drops)
        self.count("DROPPED_CANDIDATES", result.candidate_drops)
        outcome = verdict(result.packed, page.data, mask, page.limit)
        page.verdicts.append(outcome)
        if outcome == "expand":
            self.count("EXPANSIONS")
        if outcome == "limit":
            self.count("LOW_SAVINGS")
        if outcome == "mismatch":
            self.count("MISMATCHES")
        return outcome

    def finish(self, page):
        # compress and verify, once more after a first mismatch
        form = FORM_STORED
        result = None
        if not page.store_all:
            result = compress_page(page.data, self.candidates)
            page.packed_length = result.packed_length
            passes, mask = page.injection if page.injection else (0, 0)
            outcome = self.run_pass(page, result, mask if passes >= 1 else 0)
            if outcome == "match":
                form = FORM_COMPRESSED
            elif outcome == "mismatch":
                for index in (COUNTER_INDEX["DROPPED_LOOKUPS"], COUNTER_INDEX["DROPPED_CANDIDATES"]):
                    if self.checks[index] == CHECK_EXACT:
                        self.checks[index] = CHECK_AT_LEAST
                outcome = self.run_pass(page, result, mask if passes >= 2 else 0)
                if outcome == "match":
                    form = FORM_RECOMPRESSED
        page.form = form

        # emit the page
        user = form | (4 if page.framing_error else 0)
        if form == FORM_STORED:
            body = page.data
            tail_keep = 0xFFFF
        else:
            body = result.packed
            tail_keep = (1 << ((len(body) - 1) % 16 + 1)) - 1
        count = (len(body) + 15) // 16
        for number in range(count):
            chunk = body[16 * number:16 * number + 16]
            last = number == count - 1
            self.beats.append(Beat(chunk + bytes(16 - len(chunk)), tail_keep if last else 0xFFFF, user, last))

        # count the page as its last beat leaves
        self.count(("PAGES_COMPRESSED", "PAGES_RECOMPRESSED", "PAGES_STORED")[form])
        if page.framing_error:
            self.count("FRAMING_ERRORS")

    def run(self, beats, events=()):
        events = sorted(events, key=lambda event: event[0])
        next_event = 0
        for data, last in beats:
            if self.page_starting():
                while next_event < len(events) and events[next_event][0] <= len(self.pages):
                    self.write(events[next_event][1], events[next_event][2])
                    next_event += 1
            self.beat(data, last)
        if next_event < len(events):
            raise ValueError("event for page %d, but only %d pages start" % (events[next_event][0], len(self.pages)))
        return ClusterResult(self.beats, list(self.counters), list(self.checks), self.pages)
