"""Reference model of REP, cycle-accurate at its ports."""

LANES = 6
TABLES = 3
HISTORY_BITS = (8, 24, 64)
WORDS = 128
REGISTERS = 256
QUEUE_DEPTH = 32
MAXIMUM_LOAD = 2
SEQUENCE_NUMBERS = 1024
SEQUENCE_MASK = SEQUENCE_NUMBERS - 1
META_BITS = 28

CONTROL_RESET = 0x77
CONTROL_BITS = 0x77
THRESHOLD_RESET = 2
ADDRESS_CONTROL = 0x00
ADDRESS_THRESHOLD = 0x01
ADDRESS_CLEAR = 0x02

WORD_MASK = (1 << 64) - 1
EMPTY_RECORD = (0, 0, 0, (0, 0, 0))
PARITY_COVER = (1 << 29) - 1
USEFUL_MASK = 3 << 29

OUTPUT_WIDTHS = {
    "ali_valid": 1,
    "ali_lane_alias": 6,
    "ali_preg": 48,
    "ali_meta": 6 * META_BITS,
    "flush_valid": 4,
    "flush_tag": 32,
    "fl_valid": 8,
    "fl_preg": 64,
    "scan_out": 16,
}


def ones(width):
    return (1 << width) - 1


def field(bus, position, width):
    return (bus >> (position * width)) & ((1 << width) - 1)


def pack(values, width):
    bus = 0
    for position, value in enumerate(values):
        bus |= (value & ones(width)) << (position * width)
    return bus


def byte_mask(bits):
    """Expands bit i of a valid vector to byte i of a bus mask."""
    mask = 0
    for i in range(8):
        if bits >> i & 1:
            mask |= 0xFF << (8 * i)
    return mask


def fold(value, width):
    mask = (1 << width) - 1
    result = 0
    while value:
        result ^= value & mask
        value >>= width
    return result


def rotate_left_19(value, amount):
    amount %= 19
    return ((value << amount) | (value >> (19 - amount))) & ones(19)


def table_history(hist, table):
    return hist & ones(HISTORY_BITS[table - 1])


def table_index(pc, hist, table):
    """8-bit index of table 1, 2 or 3: word address in bits 7:1, half in bit 0."""
    return fold(pc, 8) ^ fold(table_history(hist, table), 8)


def table_tag(pc, hist, dst, table):
    """19-bit partial tag of table 1, 2 or 3."""
    history = fold(table_history(hist, table), 19)
    return fold(pc, 19) ^ rotate_left_19(history, table) ^ ((dst & 0x3F) << 13)


def parity(entry):
    return bin(entry & PARITY_COVER).count("1") & 1


def make_entry(tag, distance, confidence, useful):
    """32-bit table entry with its parity bit."""
    entry = (tag & ones(19)) | (distance & 0x7F) << 19 | (confidence & 7) << 26 | (useful & 3) << 29
    return entry | parity(entry) << 31


def entry_fields(entry):
    """(tag, distance, confidence, useful, parity holds) of a 32-bit entry."""
    holds = (entry >> 31 & 1) == parity(entry)
    return entry & ones(19), entry >> 19 & 0x7F, entry >> 26 & 7, entry >> 29 & 3, holds


def make_meta(seq, provider, distance, confidence, useful):
    """28-bit prediction record; useful is (useful1, useful2, useful3)."""
    meta = (seq & SEQUENCE_MASK) | (provider & 3) << 10 | (distance & 0x7F) << 12 | (confidence & 7) << 19
    for t in range(TABLES):
        meta |= (useful[t] & 3) << (22 + 2 * t)
    return meta


def meta_fields(meta):
    """(seq, provider, distance, confidence, (useful1, useful2, useful3)) of a 28-bit record."""
    useful = tuple(meta >> (22 + 2 * t) & 3 for t in range(TABLES))
    return meta & SEQUENCE_MASK, meta >> 10 & 3, meta >> 12 & 0x7F, meta >> 19 & 7, useful


def memory_number(lane, table):
    return lane * TABLES + table - 1


class RepModel:
    """REP at its ports: read outputs() and defined() for the current cycle, then call step() with its inputs.

    The input key rst_n must be given as 1 in functional operation, since a missing key means 0. Besides the
    methods below, a testbench may read next_seq, control, threshold, sweep_word and hash_window (seq, hash and
    valid, newest last), and must not write them.
    """

    def __init__(self, win_depth: int = 32):
        if not 32 <= win_depth <= 96:
            raise ValueError("WIN_DEPTH must be 32 to 96")
        self.win_depth = win_depth
        self.tables = [[0] * WORDS for _ in range(LANES * TABLES)]

        self.started = False
        self.reset_stages = [False, False, False]
        self.alias_known = False
        self.alias_data_known = False
        self.flush_tag_known = 0
        self.fl_preg_known = 0

        self.ali_lane_alias = 0
        self.ali_preg = 0
        self.ali_meta = 0
        self.flush_tag = 0
        self.fl_preg = 0
        self.clear_state()

    def clear_state(self):
        """Everything that the internal reset sets, and the sweep that follows it."""
        self.control = CONTROL_RESET
        self.threshold = THRESHOLD_RESET
        self.sweep_word = 0

        self.s1 = None
        self.s2 = None
        self.s3 = None
        self.s4 = None
        self.s5 = None
        self.out = None
        self.ali_lane_alias = 0

        self.window_valid = [False] * SEQUENCE_NUMBERS
        self.window_preg = [0] * SEQUENCE_NUMBERS
        self.next_seq = 0

        self.counts = [0] * REGISTERS
        self.held = [False] * REGISTERS
        self.free = [True] * REGISTERS
        self.decrements = []
        self.requests = []
        self.fl_valid = 0

        self.flush_valid = 0

        self.t1 = []
        self.t2 = []
        self.hash_window = []
        self.queue = []
        self.write_stage = []

    # ports

    def outputs(self) -> dict:
        """Values of every output port during the current cycle."""
        gate = self.started and not any(self.reset_stages)
        return {
            "ali_valid": int(gate and self.out is not None),
            "ali_lane_alias": self.ali_lane_alias,
            "ali_preg": self.ali_preg,
            "ali_meta": self.ali_meta,
            "flush_valid": self.flush_valid if gate else 0,
            "flush_tag": self.flush_tag,
            "fl_valid": self.fl_valid if gate else 0,
            "fl_preg": self.fl_preg,
            "scan_out": 0,
        }

    def defined(self) -> dict:
        """Mask per output port of the bits whose value is defined in the current cycle.

        scan_out is never defined, since scan insertion connects it to the last flop of each chain.
        """
        mask = {name: 0 for name in OUTPUT_WIDTHS}
        if not self.started:
            return mask
        for name in ("ali_valid", "flush_valid", "fl_valid"):
            mask[name] = ones(OUTPUT_WIDTHS[name])
        if self.alias_known:
            mask["ali_lane_alias"] = ones(6)
        if self.alias_data_known:
            mask["ali_preg"] = ones(48)
            mask["ali_meta"] = ones(OUTPUT_WIDTHS["ali_meta"])
        mask["flush_tag"] = byte_mask(self.flush_tag_known)
        mask["fl_preg"] = byte_mask(self.fl_preg_known)
        return mask

    def step(self, inputs: dict) -> None:
        """The rising edge that ends the current cycle, with the input values during it."""
        rst_n = inputs.get("rst_n", 0) & 1
        in_reset = any(self.reset_stages)
        first, second, internal = self.reset_stages

        # state is cleared in every reset cycle, not only from R + 3, because nothing that the block does
        # before the internal reset acts can be seen at the ports, and the sweep rewrites every table word
        if in_reset:
            self.clear_state()
        else:
            self.advance(inputs)

        if internal:
            self.alias_known = True
        elif not rst_n or first or second:
            self.alias_known = False

        if not rst_n or in_reset:
            self.alias_data_known = False
            self.flush_tag_known = 0
            self.fl_preg_known = 0
        else:
            if self.out is not None:
                self.alias_data_known = True
            self.flush_tag_known |= inputs.get("val_valid", 0) & 0xF
            self.fl_preg_known |= self.fl_valid

        if not rst_n:
            self.started = True
        self.reset_stages = [not rst_n, first, second]

    def flip(self, word: int, bit: int) -> None:
        """Inverts one bit of one word in all 18 table memories."""
        for memory in self.tables:
            memory[word] ^= 1 << bit

    # one clock edge outside reset

    def advance(self, inputs):
        def value(name, width):
            return inputs.get(name, 0) & ones(width)

        sweeping = self.sweep_word is not None
        recover = value("ren_recover", 1)
        table_mask = self.control >> 4 & 7

        # memory writes at this edge
        if sweeping:
            memory_writes = [(memory, self.sweep_word, 0, WORD_MASK) for memory in range(LANES * TABLES)]
        else:
            memory_writes = self.write_stage
        written = {}
        for memory, word, data, mask in memory_writes:
            written.setdefault((memory, word), []).append((data, mask))

        # decode
        dec_valid = value("dec_valid", 1)
        dec_cfg = value("dec_cfg", 1)
        next_s1 = None
        if dec_valid and not dec_cfg:
            dst = value("dec_lane_dst", 36)
            next_s1 = {
                "pc": value("dec_pc", 48),
                "hist": value("dec_hist", 64),
                "valid": value("dec_lane_valid", 6),
                "elig": value("dec_lane_elig", 6),
                "noalias": value("dec_lane_noalias", 6),
                "dst": [field(dst, j, 6) for j in range(LANES)],
            }

        # s1 lookup
        next_s2 = None
        if self.s1 is not None and not recover:
            group = self.s1
            issued = group["valid"] & group["elig"] if self.control & 1 and not sweeping else 0
            keys = [None]
            for table in range(1, TABLES + 1):
                index = table_index(group["pc"], group["hist"], table)
                keys.append((index, table_tag(group["pc"], group["hist"], 0, table)))
            records = []
            for j in range(LANES):
                if issued >> j & 1:
                    records.append(self.lookup(keys, j, group["dst"][j], table_mask, written))
                else:
                    records.append(EMPTY_RECORD)
            next_s2 = {"valid": group["valid"], "noalias": group["noalias"], "records": records}

        # s2 prediction
        next_s3 = None
        if self.s2 is not None and not recover:
            predicted = []
            for j, (provider, distance, confidence, _) in enumerate(self.s2["records"]):
                used = provider and confidence >= self.threshold and not self.s2["noalias"] >> j & 1
                predicted.append(distance if used else 0)
            next_s3 = dict(self.s2, predicted=predicted)

        # s3 sources
        next_s4 = None
        if self.s3 is not None and not recover and value("ren_valid", 1):
            next_s4 = dict(self.s3, pregs=[field(value("ren_preg", 48), j, 8) for j in range(LANES)])
            next_s4["sources"] = self.sources(self.s3["valid"], self.s3["predicted"])

        # s5 redirection through the entries of lanes refused in the cycle before, ahead of s4 resolution, which
        # reads the redirected lanes' entries
        refused = self.out["refused"] if self.out is not None else {}
        if self.s5 is not None and not recover:
            self.s5["redirect"] = {}
            for j, via in enumerate(self.s5["via"]):
                if via in refused:
                    self.s5["redirect"][j] = refused[via]
                    self.window_preg[self.s5["seqs"][j]] = refused[via]

        # s5 count check
        next_out = None
        free_clears = []
        in_flight = self.out["targets"] if self.out is not None else []
        if self.s5 is not None and not recover:
            next_out, free_clears = self.count_check(self.s5, in_flight)

        # s4 resolution and window
        next_s5 = None
        if recover:
            recover_seq = value("ren_recover_seq", 10)
            for k in range((self.next_seq - recover_seq) & SEQUENCE_MASK):
                self.window_valid[(recover_seq + k) & SEQUENCE_MASK] = False
            self.next_seq = recover_seq
        elif self.s4 is not None:
            next_s5 = self.resolve(self.s4)

        # the entries of lanes refused in the cycle before take their own register, after this cycle's invalidation
        if self.out is not None:
            for seq, register in self.out["corrections"]:
                self.window_preg[seq] = register

        # release decision
        blocked = set(in_flight)
        if self.s5 is not None:
            redirect = self.s5.get("redirect", {})
            blocked.update(redirect.get(j, target) for j, target in enumerate(self.s5["targets"]) if target is not None)
        released = {}
        for p in [p for p, held in enumerate(self.held) if held]:
            if self.counts[p] == 0 and p not in blocked and p >> 5 not in released:
                released[p >> 5] = p

        # counts, held and free
        delta = {}
        if self.out is not None and not recover:
            for target in in_flight:
                delta[target] = delta.get(target, 0) + 1
        for p in self.decrements:
            delta[p] = delta.get(p, 0) - 1
        for p, change in delta.items():
            self.counts[p] = min(3, max(0, self.counts[p] + change))
        for p in released.values():
            self.held[p] = False
            self.free[p] = True
        for p in self.requests:
            self.held[p] = True
        for p in free_clears:
            self.free[p] = False
        self.decrements = self.registered_ports(value("cm_dec_valid", 8), value("cm_dec_preg", 64))
        self.requests = self.registered_ports(value("cm_free_valid", 8), value("cm_free_preg", 64))

        # release ports
        self.fl_valid = 0
        for group, p in released.items():
            self.fl_valid |= 1 << group
            self.fl_preg = self.fl_preg & ~(0xFF << (8 * group)) | p << (8 * group)

        # validation
        val_valid = value("val_valid", 4)
        val_tag = value("val_tag", 32)
        val_result = value("val_result", 256)
        val_alias = value("val_alias", 256)
        self.flush_valid = 0
        for i in range(4):
            if val_valid >> i & 1:
                if field(val_result, i, 64) != field(val_alias, i, 64):
                    self.flush_valid |= 1 << i
                self.flush_tag = self.flush_tag & ~(0xFF << (8 * i)) | field(val_tag, i, 8) << (8 * i)

        # training
        next_t1 = self.commit_slots(value)
        next_t2 = self.match(self.t1)
        drained = []
        if not sweeping and self.queue:
            drained.append(self.queue[0])
            if len(self.queue) > 1 and self.queue[1]["lane"] != self.queue[0]["lane"]:
                drained.append(self.queue[1])
        room = QUEUE_DEPTH - len(self.queue) + len(drained)
        queue = self.queue[len(drained):]
        if self.control >> 2 & 1 and not sweeping:
            queue += self.t2[:room]
        next_write_stage = []
        for record in drained:
            next_write_stage += self.training_writes(record, table_mask)

        # configuration
        clear = False
        if dec_valid and dec_cfg:
            address = value("dec_pc", 8)
            data = value("dec_hist", 32)
            if address == ADDRESS_CONTROL:
                self.control = data & CONTROL_BITS
            elif address == ADDRESS_THRESHOLD:
                self.threshold = data & 7
            elif address == ADDRESS_CLEAR:
                clear = bool(data & 1)

        # clear sweep
        if clear:
            self.sweep_word = 0
            queue = []
        elif sweeping:
            self.sweep_word = self.sweep_word + 1 if self.sweep_word < WORDS - 1 else None

        for memory, word, data, mask in memory_writes:
            self.tables[memory][word] = self.tables[memory][word] & ~mask | data & mask

        # commit stage registers
        self.s1 = next_s1
        self.s2 = next_s2
        self.s3 = next_s3
        self.s4 = next_s4
        self.s5 = next_s5
        self.out = next_out
        if next_out is not None:
            self.ali_lane_alias = next_out["alias"]
            self.ali_preg = pack(next_out["pregs"], 8)
            self.ali_meta = pack(next_out["meta"], META_BITS)
        self.t1 = next_t1
        self.t2 = next_t2
        self.queue = queue
        self.write_stage = next_write_stage

    # stages

    def lookup(self, keys, lane, dst, table_mask, written):
        """Provider, distance, confidence and useful bits of one lane; keys[t] is (index, tag with dst 0), and
        written maps (memory, word) to the (data, mask) writes at the end of the cycle."""
        provider = 0
        distance = 0
        confidence = 0
        useful = [0, 0, 0]
        for table in range(1, TABLES + 1):
            if not table_mask >> (table - 1) & 1:
                continue
            index, tag = keys[table]
            memory = memory_number(lane, table)
            shift = 32 * (index & 1)
            word = self.tables[memory][index >> 1]

            # a full write of the entry itself is read through, any other write to the word is a collision, which
            # reports useful 1 so that training passes the table over for allocation
            writes = written.get((memory, index >> 1), [])
            if writes:
                if len(writes) > 1 or writes[0][1] != 0xFFFFFFFF << shift:
                    useful[table - 1] = 1
                    continue
                word = writes[0][0]
            entry = word >> shift & 0xFFFFFFFF
            if entry >> 31 != parity(entry):
                continue
            useful[table - 1] = entry >> 29 & 3
            if entry & 0x7FFFF == tag ^ dst << 13 and entry >> 19 & 0x7F:
                provider = table
                distance = entry >> 19 & 0x7F
                confidence = entry >> 26 & 7
        return (provider, distance, confidence, tuple(useful))

    def sources(self, valid, predicted):
        """Per lane None, ("lane", k) or ("window", offset)."""
        ahead = [bin(valid & ones(j)).count("1") for j in range(LANES)]
        sources = []
        for j in range(LANES):
            distance = predicted[j]
            source = None
            if distance and distance <= ahead[j]:
                k = next(k for k in range(j) if valid >> k & 1 and ahead[k] == ahead[j] - distance)
                source = ("lane", k)
            elif distance and distance <= ahead[j] + self.win_depth:
                source = ("window", distance - ahead[j])
            sources.append(source)
        return sources

    def resolve(self, group):
        """S4: final registers, sequence numbers and the window update."""
        valid = group["valid"]
        pregs = group["pregs"]
        own = {pregs[j] for j in range(LANES) if valid >> j & 1}
        alias_enable = self.control >> 1 & 1
        seqs = []
        targets = []
        finals = []
        vias = []
        ahead = 0

        # entries of lanes refused in the cycle before, which take their own register at the end of this cycle
        corrected = dict(self.out["corrections"]) if self.out is not None else {}

        # lanes of the group in s5 that can still be refused, by sequence number
        pending = {}
        if self.s5 is not None:
            for k in range(LANES):
                if self.s5["valid"] >> k & 1 and self.s5["targets"][k] is not None:
                    pending[self.s5["seqs"][k]] = k

        for j in range(LANES):
            seqs.append((self.next_seq + ahead) & SEQUENCE_MASK)
            target = None
            via = None
            source = group["sources"][j]
            if alias_enable and valid >> j & 1 and source is not None:
                kind, number = source
                if kind == "lane":
                    target = finals[number]
                    via = vias[number]
                else:
                    seq = (self.next_seq - number) & SEQUENCE_MASK
                    if self.window_valid[seq] and self.window_preg[seq] not in own:
                        target = corrected.get(seq, self.window_preg[seq])
                        via = pending.get(seq)
            targets.append(target)
            vias.append(via)
            finals.append(pregs[j] if target is None else target)
            if valid >> j & 1:
                ahead += 1

        # invalidate reallocated registers, then write the group
        for k in range(1, self.win_depth + 1):
            seq = (self.next_seq - k) & SEQUENCE_MASK
            if self.window_valid[seq] and self.window_preg[seq] in own:
                self.window_valid[seq] = False
        for j in range(LANES):
            if valid >> j & 1:
                self.window_valid[(seqs[j] - self.win_depth) & SEQUENCE_MASK] = False
                self.window_valid[seqs[j]] = True
                self.window_preg[seqs[j]] = finals[j]
        self.next_seq = (self.next_seq + ahead) & SEQUENCE_MASK
        return {"valid": valid, "records": group["records"], "pregs": pregs, "targets": targets, "seqs": seqs,
                "via": vias}

    def count_check(self, group, in_flight):
        """S5: the result, with the refused lanes and their window corrections, and the free bits to clear."""
        valid = group["valid"]
        pregs = group["pregs"]
        own = {pregs[j] for j in range(LANES) if valid >> j & 1}
        redirect = group.get("redirect", {})
        alias = 0
        finals = []
        kept = []
        free_clears = []
        refused = {}
        corrections = []
        # a redirected lane names the refused lane's own register from here on
        targets = [redirect.get(j, target) for j, target in enumerate(group["targets"])]
        for j in range(LANES):
            target = targets[j]
            final = pregs[j]
            if target is not None:
                live = j in redirect or target in own or not (self.held[target] or self.free[target])
                load = self.counts[target] + in_flight.count(target) + targets[:j].count(target)
                keep = live and load <= MAXIMUM_LOAD
            if target is not None:
                if keep:
                    alias |= 1 << j
                    final = target
                    kept.append(target)
                else:
                    refused[j] = final
                    corrections.append((group["seqs"][j], final))
            if valid >> j & 1 and not alias >> j & 1:
                free_clears.append(final)
            finals.append(final)
        meta = []
        for j in range(LANES):
            provider, distance, confidence, useful = group["records"][j]
            meta.append(make_meta(group["seqs"][j], provider, distance, confidence, useful))
        result = {"alias": alias, "pregs": finals, "meta": meta, "targets": kept, "refused": refused,
                  "corrections": corrections}
        return result, free_clears

    @staticmethod
    def registered_ports(valid, registers):
        return [field(registers, i, 8) for i in range(8) if valid >> i & 1]

    @staticmethod
    def commit_slots(value):
        """T0: the valid commit slots, slot 0 first."""
        valid = value("cm_valid", 2)
        elig = value("cm_elig", 2)
        pc = value("cm_pc", 96)
        hist = value("cm_hist", 128)
        lane = value("cm_lane", 6)
        dst = value("cm_dst", 12)
        result = value("cm_result", 128)
        meta = value("cm_meta", 2 * META_BITS)
        slots = []
        for k in range(2):
            if valid >> k & 1:
                slots.append({
                    "elig": elig >> k & 1,
                    "pc": field(pc, k, 48),
                    "hist": field(hist, k, 64),
                    "lane": field(lane, k, 3),
                    "dst": field(dst, k, 6),
                    "hash": fold(field(result, k, 64), 16),
                    "meta": field(meta, k, META_BITS),
                })
        return slots

    def match(self, slots):
        """T1: training records of the eligible slots; every slot then enters the hash window."""
        records = []
        presented = list(self.hash_window)
        for slot in slots:
            seq, provider, distance, confidence, useful = meta_fields(slot["meta"])
            matches = []
            for entry_seq, entry_hash, entry_valid in reversed(presented):
                gap = (seq - entry_seq) & SEQUENCE_MASK
                if entry_valid and entry_hash == slot["hash"] and 1 <= gap <= self.win_depth:
                    matches.append(gap)
            if slot["elig"]:
                records.append({
                    "lane": slot["lane"],
                    "pc": slot["pc"],
                    "hist": slot["hist"],
                    "dst": slot["dst"],
                    "provider": provider,
                    "distance": distance,
                    "confidence": confidence,
                    "useful": useful,
                    "correct": bool(provider) and distance in matches,
                    "nearest": matches[0] if matches else 0,
                })
            presented.append((seq, slot["hash"], True))

        # entries too old to match again are invalidated, so that a wrapped sequence number never matches
        if slots:
            newest = meta_fields(slots[-1]["meta"])[0]
            presented = [(entry_seq, entry_hash, entry_valid and (newest - entry_seq) & SEQUENCE_MASK <= self.win_depth)
                         for entry_seq, entry_hash, entry_valid in presented]
        self.hash_window = presented[-self.win_depth:]
        return records

    def training_writes(self, record, table_mask):
        """Memory writes of one drained record, as (memory, word, data, mask)."""
        lane = record["lane"]
        if lane >= LANES:
            return []
        provider = record["provider"]
        useful = record["useful"]
        nearest = record["nearest"]
        writes = []

        def enabled(table):
            return table_mask >> (table - 1) & 1

        def write(table, entry, mask):
            index = table_index(record["pc"], record["hist"], table)
            shift = 32 * (index & 1)
            writes.append((memory_number(lane, table), index >> 1, entry << shift, mask << shift))

        def full(table, distance, confidence, useful_bits):
            tag = table_tag(record["pc"], record["hist"], record["dst"], table)
            write(table, make_entry(tag, distance, confidence, useful_bits), 0xFFFFFFFF)

        if provider and enabled(provider):
            distance = record["distance"]
            confidence = record["confidence"]
            if record["correct"]:
                full(provider, distance, min(confidence + 1, 7), min(useful[provider - 1] + 1, 3))
            elif confidence > 0:
                full(provider, distance, confidence - 1, useful[provider - 1])
            else:
                full(provider, nearest, 0, useful[provider - 1])

        if not record["correct"] and nearest:
            longer = [t for t in range(provider + 1, TABLES + 1) if enabled(t)]
            empty = [t for t in longer if useful[t - 1] == 0]
            if empty:
                full(empty[0], nearest, 0, 0)
            else:
                for table in longer:
                    write(table, (useful[table - 1] - 1) << 29, USEFUL_MASK)
        return writes

    # testbench access

    @property
    def in_reset(self):
        """True in the cycles in which the *_valid outputs are forced low and inputs are ignored."""
        return any(self.reset_stages)

    @property
    def sweep_active(self):
        """True while a clear sweep runs; sweep_word is then the word cleared at the end of the cycle."""
        return self.sweep_word is not None and not self.in_reset

    @property
    def queue_occupancy(self):
        """Training records in the queue during the current cycle."""
        return len(self.queue)

    def count(self, register):
        """Alias count of a physical register."""
        return self.counts[register]

    def is_held(self, register):
        """Release requested and not yet sent."""
        return self.held[register]

    def is_free(self, register):
        """Released and not yet the final register of an unaliased lane."""
        return self.free[register]

    def in_flight(self, register):
        """Increments to a register from the result now on ali_* and from the lanes in S5."""
        pending = self.out["targets"].count(register) if self.out is not None else 0
        if self.s5 is not None:
            pending += self.s5["targets"].count(register)
        return pending

    def s5_targets(self):
        """Per lane of the group in S5, the register that the lane was aliased to in S4, or None."""
        return list(self.s5["targets"]) if self.s5 is not None else [None] * LANES

    def table_writes(self):
        """Table writes at the end of the current cycle outside reset, as (lane, table, word, data, mask)."""
        if self.sweep_word is not None:
            return [(memory // TABLES, memory % TABLES + 1, self.sweep_word, 0, WORD_MASK)
                    for memory in range(LANES * TABLES)]
        return [(memory // TABLES, memory % TABLES + 1, word, data, mask)
                for memory, word, data, mask in self.write_stage]

    def window_entry(self, seq):
        """Physical register of a valid producer window entry, or None."""
        seq &= SEQUENCE_MASK
        return self.window_preg[seq] if self.window_valid[seq] else None

    def table_entry(self, lane, table, index):
        """32-bit entry at an 8-bit index of a table of a lane."""
        return self.tables[memory_number(lane, table)][index >> 1] >> (32 * (index & 1)) & 0xFFFFFFFF

    def load_entry(self, lane, table, index, entry):
        """Backdoor write of one entry, as a testbench may do through the memory model."""
        memory = self.tables[memory_number(lane, table)]
        shift = 32 * (index & 1)
        memory[index >> 1] = memory[index >> 1] & ~(0xFFFFFFFF << shift) | (entry & 0xFFFFFFFF) << shift
