import itertools

# Ticks count core_clk cycles from the first rising edge of the simulation
# (tick i begins at that edge). Cycles count from the release of the core
# reset, as the header time stamp does.

MASK21 = (1 << 21) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

SYNC_PATTERN = 0x1ACFFC1D
BLOCK_ID = 0xB5F00002
DOSE_LO_RESET = 0x76543210
DOSE_HI_RESET = 0xFEDCBA98

# OPCODES
OP_WRITE = 0x1
OP_READ = 0x2
OP_MAP_LOAD = 0x3
OP_START = 0x4
OP_STOP = 0x5
OP_STRIPE_END = 0x6

# REGISTERS
REG_ID = 0x00
REG_VELOCITY = 0x01
REG_CORRECTION = 0x02
REG_OFFSET = 0x10
REG_STATE = 0x11
REG_DOSE_LO = 0x20
REG_DOSE_HI = 0x21
REG_FRAME_TAG = 0x22
REG_FRAME_COUNT = 0x23
SHADOWED = (REG_OFFSET, REG_DOSE_LO, REG_DOSE_HI, REG_FRAME_TAG)
READABLE = (REG_ID, REG_VELOCITY, REG_CORRECTION, REG_OFFSET, REG_STATE,
            REG_DOSE_LO, REG_DOSE_HI, REG_FRAME_TAG, REG_FRAME_COUNT)

# EVENT CODES
EV_UNDERRUN = 0x01
EV_MAP_REFUSED = 0x02
EV_MAP_LENGTH = 0x03
EV_STRIPE_DONE = 0x04
EV_OVERFLOW = 0x05
EV_BAD_COMMAND = 0x06

STOPPED = 0
RUNNING = 1
DRAINING = 2

# ing_ready expected in a tick
READY_LOW = 0
READY_HIGH = 1
READY_ANY = 2

# link frame flags
FRAME_TRUNCATE = 1   # may end after any prefix of its words
FRAME_SKIP = 2       # may be missing entirely

# expected status words
STATUS_MANDATORY = 1
STATUS_OPTIONAL = 2
STATUS_FLOATING = 3  # sent once, anywhere up to its deadline
STATUS_DEADLINE = 4  # the floating word of this value has been sent by here

# Windows in core cycles around events whose link or status timing the note
# leaves open (pipeline, link FIFO and its pointer synchronizers).
LINK_DRAIN_WINDOW = 48
LINK_RESUME_WINDOW = 30
STOP_WINDOW = 24
PIPELINE = 10             # read issue to the framer, about
OVERFLOW_WINDOW = 40      # link clock stopped to the first dropped word, at most

INFINITY = 1 << 60


# HELPERS

def sign_extend_40(value):
    value &= MASK32
    if value & (1 << 31):
        value |= MASK40 ^ MASK32
    return value


def lane_word(seed, lane, index):
    """64-bit pixel word of one lane of a generated pixel beat."""
    z = ((seed & 0xFFFFFF) << 40) ^ ((lane & 0xFF) << 32) ^ (index & MASK32)
    z = (z + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def hashed_beat(seed, index):
    data = 0
    for lane in range(4):
        data |= lane_word(seed, lane, index) << (64 * lane)
    return data


def command(opcode, channel=0, address=0, wdata=0):
    return ((opcode & 15) | ((channel & 3) << 4) | ((address & 255) << 8)
            | ((wdata & MASK32) << 32))


def pixels_of(word):
    return [(word >> (4 * i)) & 15 for i in range(16)]


def word_of(pixels):
    value = 0
    for i, pixel in enumerate(pixels):
        value |= (pixel & 15) << (4 * i)
    return value


def resample(word0, word1, shift, fraction, columns):
    x = pixels_of(word0) + pixels_of(word1)
    return [(x[shift + c] * (8 - fraction) + x[shift + c + 1] * fraction + 4) >> 3
            for c in range(columns)]


def dose_table(dose_lo, dose_hi):
    return ([(dose_lo >> (4 * g)) & 15 for g in range(8)]
            + [(dose_hi >> (4 * g)) & 15 for g in range(8)])


def event_word(channel, code):
    return (0x2 << 28) | (channel << 8) | code


class Beat:
    def __init__(self, data=0, cfg=False, last=False, index=None):
        self.data = data
        self.cfg = cfg
        self.last = last
        self.index = index        # generated pixel beat number, or None
        self.map_data = False
        self.tag_bank = 0


class Frame:
    """One link frame of one channel."""

    def __init__(self, channel, segment, number):
        self.channel = channel
        self.segment = segment
        self.number = number
        self.header = None
        self.stamp = None
        self.low_rows = {}
        self.high_rows = {}
        self.first_tick = None   # read that completed low input row 128k + 16
        self.last_tick = None
        self.flags = 0
        self.complete = False
        self.dose = None

    def link_words(self):
        """(sof, data) pairs in link order, as far as both halves exist."""
        words = [(1, self.header)]
        i = 0
        while i in self.low_rows and i in self.high_rows:
            words.append((0, self.low_rows[i] | (self.high_rows[i] << 64)))
            i += 1
        return words


# CHANNEL

class Channel:
    def __init__(self, block, index):
        self.block = block
        self.index = index
        self.map_words = [None] * 256
        self.frames = []
        self.reset()

    def reset(self):
        self.offset = 0
        self.dose_lo = DOSE_LO_RESET
        self.dose_hi = DOSE_HI_RESET
        self.frame_tag = 0
        self.pending = None
        self.pending_tag = 0
        self.pending_from = 0
        self.pending_armed = False
        self.state = STOPPED
        self.state_during = STOPPED
        self.state_before = STOPPED
        self.stream_state = STOPPED
        self.next_beat = 0
        self.bank_fill = [None, None]
        self.bank_sequence = [0, 0]
        self.bank_full_tick = [INFINITY, INFINITY]
        self.bank_released = [-INFINITY, -INFINITY]
        self.fill_counter = 0
        self.ring = [[None] * 512, [None] * 512]
        self.current = {}
        self.underrun_ticks = []
        self.start_tick = -INFINITY
        self.clear_reader()

    def clear_reader(self):
        self.first_read = False
        self.passed = False
        self.underrun_reported = True
        self.high_pending = False
        self.finished = False
        self.offset_read = self.offset
        self.gear = [[], []]
        self.rows = [[], []]
        self.low_row_cycle = {}
        self.frame_settings = [(0, self.dose_lo, self.dose_hi, self.frame_tag)]
        self.run_frames = 0
        for frame in self.current.values():
            frame.flags |= FRAME_TRUNCATE | FRAME_SKIP
        self.current = {}
        self.edge_row = None
        self.final_row = None
        self.last_read_tick = None
        self.empty_stop = None

    # STREAM ORDER

    def accept_start(self):
        self.stream_state = RUNNING
        self.next_beat = 0
        self.bank_fill = [None, None]
        self.bank_full_tick = [INFINITY, INFINITY]
        self.bank_released = [-INFINITY, -INFINITY]
        self.ring = [[None] * 512, [None] * 512]

    def bank_free(self, bank, cycle):
        """Bank free in the tick given (a release by a read in u frees it from u + 1)."""
        return self.bank_fill[bank] is None and self.bank_released[bank] <= cycle - 1

    def writer_blocks(self, tick):
        if self.stream_state != RUNNING:
            return False
        n = self.next_beat
        if n % 512 != 0:
            return False
        return not self.bank_free((n >> 9) & 1, tick)

    def accept_pixels(self, word, tick):
        if self.stream_state != RUNNING:
            return
        n = self.next_beat
        half = n & 1
        ring_word = (n >> 1) & 511
        bank = ring_word >> 8
        if n % 512 == 0:
            if not self.bank_free(bank, tick - 1):
                raise AssertionError("channel %d: beat %d accepted into a bank that is not free"
                                     % (self.index, n))
            self.fill_counter += 1
            self.bank_fill[bank] = self.fill_counter
            self.bank_sequence[bank] = self.fill_counter
            self.bank_full_tick[bank] = INFINITY
        self.ring[half][ring_word] = (word, tick + 4, self.bank_fill[bank])
        if n % 512 == 511:
            self.bank_full_tick[bank] = tick + 4
        self.next_beat = n + 1

    # READER

    def available(self, half, ring_word, tick):
        ring_word &= 511
        entry = self.ring[half][ring_word]
        fill = self.bank_fill[ring_word >> 8]
        return entry is not None and fill is not None and entry[2] == fill and entry[1] <= tick

    def position(self, tick):
        return (self.block.acc_at(tick - 2) + self.offset_read) & MASK21

    def lap(self, tick):
        """Bits [39:21] of the channel position of a tick, taken before the
        reduction modulo 2^21."""
        return ((self.block.acc_at(tick - 1) + self.offset_read) & MASK40) >> 21

    def reader_step(self, tick, cycle):
        if self.empty_stop == tick:
            self.end_stripe(tick)
            return
        state = self.state_before
        if state == STOPPED or self.finished:
            self.high_pending = False
            return

        # lap change in the previous cycle, while draining before the first read
        if (state == DRAINING and not self.first_read
                and self.lap(tick - 1) != self.lap(tick - 2)):
            self.passed = True

        if cycle % 2 == 1:
            if self.high_pending:
                self.high_pending = False
                self.issue(tick, cycle, 1, state)
            return
        w = self.position(tick) >> 12
        ready = (self.available(0, w, tick) and self.available(0, w + 1, tick)
                 and self.available(1, w, tick) and self.available(1, w + 1, tick)
                 and self.available(1, w + 2, tick))
        # A draining channel reads edge words where data is missing, but its
        # first read waits until the stage reaches received low-half data or
        # has crossed ring word 0, where the received data begin.
        if state == DRAINING:
            if (self.first_read or self.passed or self.available(0, w, tick)
                    or self.available(0, w + 1, tick)):
                ready = True
        if ready:
            self.issue(tick, cycle, 0, state)
            self.high_pending = True
        elif self.first_read and state == RUNNING:
            if not self.underrun_reported:
                self.block.event(tick, self.index, EV_UNDERRUN)
                self.underrun_reported = True

    def issue(self, tick, cycle, half, state):
        p = self.position(tick)
        w = p >> 12
        shift = (p >> 8) & 15
        fraction = (p >> 5) & 7
        edge = False
        words = []
        for ring_word in (w, w + 1):
            if self.available(half, ring_word, tick):
                words.append(self.ring[half][ring_word & 511][0])
            else:
                edge = True
                words.append(0)
        if edge and state == RUNNING:
            if half == 0:
                raise AssertionError("low-half read issued without its words")
            self.block.event(tick, self.index, EV_UNDERRUN)
        if half == 0:
            self.first_read = True
            self.underrun_reported = False
        self.last_read_tick = tick
        self.block.note_read(self.index, tick, cycle, half, w, shift, fraction, edge)

        # bank release
        bank = (w >> 8) & 1
        other = 1 - bank
        if (self.bank_fill[other] is not None and self.bank_full_tick[other] <= tick
                and self.bank_fill[bank] is not None
                and self.bank_sequence[bank] > self.bank_sequence[other]):
            self.bank_fill[other] = None
            self.bank_released[other] = tick

        # resampler and gearbox
        pixels = resample(words[0], words[1], shift, fraction, self.block.columns)
        self.gear[half].extend(pixels)
        completed = None
        while len(self.gear[half]) >= 16:
            row = self.gear[half][:16]
            del self.gear[half][:16]
            completed = len(self.rows[half])
            self.rows[half].append(row)
            if half == 0:
                self.low_row_cycle[completed] = cycle
            self.output_row(completed - 16, half, tick)

        # settings arm and commit
        if self.pending is not None and not self.pending_armed:
            if tick >= self.pending_from and bank == self.pending_tag:
                self.pending_armed = True
        if (self.pending is not None and self.pending_armed and half == 0
                and completed is not None and completed % 128 == 0):
            self.commit(completed >> 7, tick)

        # end of the stripe
        if state == DRAINING:
            if edge and completed is not None and self.edge_row is None:
                self.edge_row = completed
                self.final_row = 128 * (completed >> 7) + 143
            if half == 1 and self.final_row is not None and completed == self.final_row:
                self.end_stripe(tick)

    def end_stripe(self, tick):
        self.finished = True
        self.state = STOPPED
        self.stream_state = STOPPED
        self.put_in_force()
        self.block.event(tick, self.index, EV_STRIPE_DONE, late=True)
        self.block.stripe_ends.append((self.index, tick))

    def commit(self, frame, tick):
        values = self.pending
        self.pending = None
        self.pending_armed = False
        if REG_OFFSET in values:
            self.offset = values[REG_OFFSET]
            self.offset_read = self.offset
        if REG_DOSE_LO in values:
            self.dose_lo = values[REG_DOSE_LO]
        if REG_DOSE_HI in values:
            self.dose_hi = values[REG_DOSE_HI]
        if REG_FRAME_TAG in values:
            self.frame_tag = values[REG_FRAME_TAG]
        self.frame_settings.append((frame, self.dose_lo, self.dose_hi, self.frame_tag))
        self.block.commits.append((self.index, tick, frame, dict(values)))

    def settings_for(self, frame):
        chosen = self.frame_settings[0]
        for entry in self.frame_settings:
            if entry[0] <= frame:
                chosen = entry
        return chosen

    # PARTITION

    def output_row(self, q, half, tick):
        if q < 0:
            return
        tile = 16 * (q >> 4)
        lanes = [self.rows[half][tile + j][q % 16] for j in range(16)]
        map_word = self.map_words[128 * half + (q % 128)]
        if map_word is None:
            raise AssertionError("channel %d uses map word %d that was never loaded"
                                 % (self.index, 128 * half + (q % 128)))
        crossed = [lanes[(map_word >> (4 * j)) & 15] for j in range(16)]
        number = q >> 7
        frame = self.current.get(number)
        if frame is None:
            if half != 0 or q % 128 != 0:
                raise AssertionError("frame %d of channel %d begins out of order" % (number, self.index))
            frame = Frame(self.index, self.block.segment, number)
            _, dose_lo, dose_hi, tag = self.settings_for(number)
            frame.dose = dose_table(dose_lo, dose_hi)
            frame.stamp = (self.low_row_cycle[128 * number] + 2) & MASK32
            frame.header = ((SYNC_PATTERN << 96) | ((tag & MASK32) << 64) | (frame.stamp << 32)
                            | ((number & 0xFFFF) << 16) | self.index)
            frame.first_tick = tick
            frame.tag = tag
            self.block.frame_begun(self.index, tick)
            self.current[number] = frame
            self.frames.append(frame)
            self.run_frames += 1
        codes = [frame.dose[g] for g in crossed]
        if half == 0:
            frame.low_rows[q % 128] = word_of(codes)
        else:
            frame.high_rows[q % 128] = word_of(codes)
        frame.last_tick = tick
        if len(frame.low_rows) == 128 and len(frame.high_rows) == 128:
            frame.complete = True
            del self.current[number]

    def cut_frames(self, tick, window):
        for frame in self.frames:
            if frame.segment != self.block.segment:
                continue
            if not frame.complete or frame.last_tick >= tick - window:
                frame.flags |= FRAME_TRUNCATE | FRAME_SKIP

    # CONFIGURATION

    def write(self, address, value, tick_accept, tag_bank):
        if address == REG_OFFSET:
            value &= MASK21
        if self.state == STOPPED:
            if address == REG_OFFSET:
                self.offset = value
                self.offset_read = value
            elif address == REG_DOSE_LO:
                self.dose_lo = value
            elif address == REG_DOSE_HI:
                self.dose_hi = value
            elif address == REG_FRAME_TAG:
                self.frame_tag = value
            self.frame_settings = [(0, self.dose_lo, self.dose_hi, self.frame_tag)]
            return
        if self.pending is None:
            self.pending = {}
            self.pending_armed = False
            self.pending_tag = tag_bank
            self.pending_from = tick_accept + 2
        elif self.pending_tag != tag_bank:
            # the whole set takes the new tag and waits for a read in that bank
            self.pending_tag = tag_bank
            self.pending_armed = False
            self.pending_from = tick_accept + 2
        self.pending[address] = value

    def underrun_seen(self, tick):
        """STATE[4] in a cycle. An underrun raised in a cycle sets it at the
        edge that ends that cycle, also when a START is accepted there."""
        return any(self.start_tick <= raised < tick for raised in self.underrun_ticks)

    def read(self, address, tick):
        if address == REG_OFFSET:
            return self.offset
        if address == REG_STATE:
            # first read issued, 0 while stopped
            first_read = self.first_read and self.state != STOPPED
            return (self.state | (int(first_read) << 2) | (int(self.pending is not None) << 3)
                    | (int(self.underrun_seen(tick)) << 4))
        if address == REG_DOSE_LO:
            return self.dose_lo
        if address == REG_DOSE_HI:
            return self.dose_hi
        if address == REG_FRAME_TAG:
            return self.frame_tag
        if address == REG_FRAME_COUNT:
            return self.run_frames & 0xFFFF
        raise AssertionError("read of address %x" % address)

    def start(self, tick):
        self.state = RUNNING
        self.start_tick = tick
        self.clear_reader()

    def stripe_end(self, tick):
        """STRIPE_END executed at the edge that ends this tick. A channel that
        took no pixel beat since its start stops at once, as a drain whose
        last read is issued two ticks later (t+3 for a beat accepted in t)."""
        self.state = DRAINING
        if self.next_beat == 0:
            self.empty_stop = tick + 2

    def stop(self, tick):
        self.empty_stop = None
        self.put_in_force()
        self.state = STOPPED
        self.cut_frames(tick, STOP_WINDOW)

    def put_in_force(self):
        """A set that has not committed at a stop is in force for READs from
        the stop on and for the link from frame 0 of the next start, so the
        reads still issued and the frames already formed keep their own."""
        values = self.pending
        if values is None:
            return
        self.pending = None
        self.pending_armed = False
        if REG_OFFSET in values:
            self.offset = values[REG_OFFSET]
        if REG_DOSE_LO in values:
            self.dose_lo = values[REG_DOSE_LO]
        if REG_DOSE_HI in values:
            self.dose_hi = values[REG_DOSE_HI]
        if REG_FRAME_TAG in values:
            self.frame_tag = values[REG_FRAME_TAG]


# STATUS QUEUE

STATUS_ENTRIES = 16
GROUP_LIMIT = 9           # entries in the cycle, at most, for a group queued without a response
READY_ENTRIES = 10


class StatusVariant:
    """One timing of the status queue. The note fixes only the order rules, so
    the model runs several timings and keeps what they agree on. An entry
    holds one word of a read response or one group of events."""

    def __init__(self, event_delay, output_delay, late_delay):
        self.event_delay = event_delay
        self.output_delay = output_delay
        self.late_delay = late_delay
        self.queue = []           # [words, tick queued]
        self.flags = set()
        self.due = []
        self.responses = []
        self.popped = []
        self.occupancy = {}
        self.segments = []

    def add_trigger(self, tick, channel, code, late):
        # An underrun sets its pending flag at the edge that ends the cycle
        # that raises it (STATE[4] is set at that same edge), so it is due
        # at the next edge in every timing.
        delay = 1 if code == EV_UNDERRUN else self.event_delay
        due = tick + delay + (self.late_delay if late else 0)
        self.due.append((due, channel, code))

    def add_response(self, tick, first, second, accept_tick):
        self.responses.append((tick, first, second, accept_tick))

    def reset(self):
        self.segments.append(self.popped)
        self.popped = []
        self.queue = []
        self.flags = set()
        self.due = []
        self.responses = []

    def queue_group(self, tick):
        words = [event_word(*key) for key in sorted(self.flags)]
        self.queue.append([words, tick])
        self.flags = set()

    def step(self, tick, sts_ready, reads_waiting):
        held = len(self.queue)

        # one word leaves, and a group's entry with its last word
        if self.queue and sts_ready and self.queue[0][1] <= tick - self.output_delay:
            words = self.queue[0][0]
            self.popped.append(words.pop(0))
            if not words:
                self.queue.pop(0)

        keep = []
        for due, channel, code in self.due:
            if due <= tick:
                self.flags.add((channel, code))
            else:
                keep.append((due, channel, code))
        self.due = keep

        # pending events go ahead of a response queued at the same edge
        if self.responses:
            if self.flags:
                self.queue_group(tick)
            for _, first, second, _ in self.responses:
                self.queue.append([[first], tick])
                self.queue.append([[second], tick])
            self.responses = []
        elif self.flags and held <= GROUP_LIMIT:
            self.queue_group(tick)
        if len(self.queue) > STATUS_ENTRIES:
            raise AssertionError("status queue holds %d entries at tick %d" % (len(self.queue), tick))
        self.occupancy[tick] = len(self.queue) + 2 * reads_waiting

    def idle(self):
        return not self.queue and not self.flags and not self.due and not self.responses


def status_variants():
    return [StatusVariant(e, o, late)
            for e, o, late in itertools.product((1, 2, 4), (1, 3), (0, 24))]


def split_status(sequence):
    """Words of read responses, and event words with the count of response
    words ahead of each."""
    responses = []
    events = []
    data_next = False
    for word in sequence:
        if data_next or word >> 28 == 0x1:
            data_next = not data_next
            responses.append(word)
        else:
            events.append((word, len(responses)))
    return responses, events


def floating_status(sequences):
    """Expected words of a segment in which every timing sends the same read
    responses and the same event words in the same order, but an event may
    fall between other responses: it floats from its earliest place to its
    latest. None if the timings disagree in anything else."""
    split = [split_status(sequence) for sequence in sequences]
    responses = split[0][0]
    words = [word for word, _ in split[0][1]]
    for other_responses, events in split:
        if other_responses != responses or [word for word, _ in events] != words:
            return None
    spans = [(min(events[i][1] for _, events in split), max(events[i][1] for _, events in split))
             for i in range(len(words))]
    entries = []
    for place in range(len(responses) + 1):
        for word, (low, high) in zip(words, spans):
            if low == place:
                entries.append((STATUS_MANDATORY if low == high else STATUS_FLOATING, word))
        for word, (low, high) in zip(words, spans):
            if low < high == place:
                entries.append((STATUS_DEADLINE, word))
        if place < len(responses):
            entries.append((STATUS_MANDATORY, responses[place]))
    return entries


# BLOCK

class Block:
    """Core side of bsf_top and the four partitions."""

    def __init__(self, columns):
        self.columns = columns
        self.channels = [Channel(self, c) for c in range(4)]
        self.segment = -1
        self.reads = []
        self.triggers = []
        self.responses = []
        self.commits = []
        self.stripe_ends = []
        self.samples = {}
        self.pauses = []
        self.variants = status_variants()
        self.core_reset()

    def core_reset(self):
        self.segment += 1
        self.velocity = 0
        self.correction = 0
        self.acc = {}
        self.acc_value = 0
        self.map_context = None
        self.map_beats = []
        self.reads_waiting = 0
        for channel in self.channels:
            channel.reset()
        for variant in self.variants:
            variant.reset()

    def acc_at(self, tick):
        return self.acc.get(tick, 0)

    def end_of_cycle_position(self, tick):
        load = self.samples.get(tick)
        if load is not None:
            self.acc_value = (load + self.correction) & MASK40
        else:
            self.acc_value = (self.acc_value + self.velocity) & MASK40
        self.acc[tick + 1] = self.acc_value

    def event(self, tick, channel, code, late=False):
        self.triggers.append((tick, channel, code, late, self.segment))
        if code == EV_UNDERRUN:
            self.channels[channel].underrun_ticks.append(tick)
        for variant in self.variants:
            variant.add_trigger(tick, channel, code, late)

    def frame_begun(self, channel, tick):
        """A header written while the link FIFO of a paused link is full is
        dropped with an overflow event."""
        for paused, start, stop in self.pauses:
            if paused != channel:
                continue
            header = tick + PIPELINE
            if start + OVERFLOW_WINDOW < header < stop - PIPELINE:
                self.event(header, channel, EV_OVERFLOW, late=True)
            elif start - PIPELINE <= header <= stop + LINK_RESUME_WINDOW:
                raise AssertionError("frame header of channel %d near the edge of a link pause" % channel)

    def note_read(self, channel, tick, cycle, half, w, shift, fraction, edge):
        self.reads.append((tick, cycle, channel, half, w, shift, fraction, edge))

    # INGEST

    def accept(self, beat, tick):
        """Stream-order effects of a beat accepted at the end of this tick."""
        if not beat.cfg:
            for channel in self.channels:
                channel.accept_pixels((beat.data >> (64 * channel.index)) & MASK64, tick)
            return
        data = beat.data
        context = self.map_context
        if context is not None:
            beat.map_data = True
            if context["discarding"]:
                self.map_beats.append((tick, False))
                if beat.last:
                    self.map_context = None
                return
            index = context["count"]
            written = not context["refused"]
            self.map_beats.append((tick, written))
            if written:
                channel = self.channels[context["channel"]]
                for j in range(4):
                    channel.map_words[4 * index + j] = (data >> (64 * j)) & MASK64
            context["count"] = index + 1
            if context["count"] == 64:
                if beat.last:
                    self.map_context = None
                else:
                    context["discarding"] = True
                    if not context["refused"]:
                        self.event(tick + 1, context["channel"], EV_MAP_LENGTH)
            elif beat.last:
                self.map_context = None
                if context["refused"]:
                    raise AssertionError("short refused map load is outside the note")
                self.event(tick + 1, context["channel"], EV_MAP_LENGTH)
            return
        opcode = data & 15
        channel_index = (data >> 4) & 3
        channel = self.channels[channel_index]
        address = (data >> 8) & 255
        beat.tag_bank = (channel.next_beat >> 9) & 1
        if opcode == OP_MAP_LOAD:
            if beat.last:
                if channel.stream_state != STOPPED:
                    raise AssertionError("MAP_LOAD with ing_last on a running channel")
                self.event(tick + 1, channel_index, EV_MAP_LENGTH)
            elif channel.stream_state != STOPPED:
                self.event(tick + 1, channel_index, EV_MAP_REFUSED)
                self.map_context = {"channel": channel_index, "count": 0,
                                    "refused": True, "discarding": False}
            else:
                self.map_context = {"channel": channel_index, "count": 0,
                                    "refused": False, "discarding": False}
        elif opcode == OP_START:
            if channel.stream_state == STOPPED:
                channel.accept_start()
        elif opcode == OP_STOP:
            channel.stream_state = STOPPED
        elif opcode == OP_STRIPE_END:
            if channel.stream_state == RUNNING:
                channel.stream_state = DRAINING
        elif opcode == OP_READ:
            if address in READABLE:
                self.reads_waiting += 1

    def execute(self, beat, tick_accept, tick):
        """Register effects of a beat at the edge that ends this tick."""
        if not beat.cfg or beat.map_data:
            return
        data = beat.data
        opcode = data & 15
        channel_index = (data >> 4) & 3
        channel = self.channels[channel_index]
        address = (data >> 8) & 255
        wdata = (data >> 32) & MASK32
        if opcode == OP_WRITE:
            if address == REG_VELOCITY:
                self.velocity = sign_extend_40(wdata)
            elif address == REG_CORRECTION:
                self.correction = sign_extend_40(wdata)
            elif address in SHADOWED:
                channel.write(address, wdata, tick_accept, beat.tag_bank)
            else:
                self.event(tick, channel_index, EV_BAD_COMMAND)
        elif opcode == OP_READ:
            if address not in READABLE:
                self.event(tick, channel_index, EV_BAD_COMMAND)
                return
            if address == REG_ID:
                value = BLOCK_ID
            elif address == REG_VELOCITY:
                value = self.velocity & MASK32
            elif address == REG_CORRECTION:
                value = self.correction & MASK32
            else:
                value = channel.read(address, tick)
            first = (0x1 << 28) | (channel_index << 8) | address
            self.reads_waiting -= 1
            self.responses.append((tick, first, value & MASK32, self.segment))
            for variant in self.variants:
                variant.add_response(tick, first, value & MASK32, tick_accept)
        elif opcode == OP_MAP_LOAD:
            pass
        elif opcode == OP_START:
            if channel.state == STOPPED:
                channel.start(tick)
            else:
                self.event(tick, channel_index, EV_BAD_COMMAND)
        elif opcode == OP_STOP:
            if channel.state != STOPPED:
                channel.stop(tick)
        elif opcode == OP_STRIPE_END:
            if channel.state == RUNNING:
                channel.stripe_end(tick)
            else:
                self.event(tick, channel_index, EV_BAD_COMMAND)
        else:
            self.event(tick, channel_index, EV_BAD_COMMAND)


# SIMULATION

class Simulation:
    """Runs the block model against a stimulus timeline. The generator adds
    ingest beats, status ready changes, position samples and resets, and the
    simulation places each beat in the first tick where ing_ready must be high."""

    def __init__(self, columns, clocks, seed):
        self.columns = columns
        self.clocks = clocks
        self.seed = seed
        self.block = Block(columns)
        self.tick = 0
        self.queue = []
        self.records = []
        self.sts_changes = {}
        self.sts_value = 1
        self.sts_trace = []
        self.ready_trace = []
        self.blur = set()
        self.pixel_index = 0
        self.core_reset_plan = []    # (assert tick, assert ps, release tick, release ps)
        self.link_resets = []        # (channel, assert ps, release ps)
        self.link_pauses = []        # (channel, start tick, stop tick)
        self.pos_resets = []         # (assert ps, release ps)
        self.pos_records = []        # (edge, valid, sample)
        self.in_reset = True
        self.segment_start = None
        self.segment_starts = []
        self.pending_exec = None
        self.last_accept = -1

    # CLOCKS

    def core_edge_after(self, time_ps):
        period = self.clocks["core_period"]
        first = self.clocks["core_first"]
        if time_ps < first:
            return 0
        offset = time_ps - first
        if offset % period == 0:
            raise AssertionError("event at %d ps falls on a core_clk edge" % time_ps)
        return offset // period + 1

    def tick_time(self, tick):
        return self.clocks["core_first"] + tick * self.clocks["core_period"]

    def pos_edge_time(self, edge):
        return self.clocks["pos_first"] + edge * self.clocks["pos_period"]

    def load_tick(self, time_ps):
        """Tick of cycle 0 of a sample captured at this pos_clk edge: the
        third rising core_clk edge after it begins that cycle."""
        period = self.clocks["core_period"]
        phase = (time_ps - self.clocks["core_first"]) % period
        margin = self.clocks["margin"]
        if phase < margin or phase > period - margin:
            return None
        return self.core_edge_after(time_ps) + 2

    def cycle(self, tick=None):
        return (self.tick if tick is None else tick) - self.segment_start

    # STIMULUS

    def beat(self, data, cfg=False, last=False, earliest=0, gap=0, elastic=False,
             not_before=None, index=None):
        action = {"beat": Beat(data, cfg, last, index), "earliest": earliest, "gap": gap,
                  "elastic": elastic, "not_before": not_before}
        self.queue.append(action)
        return action

    def pixels(self, count, gaps=None, earliest=0):
        for i in range(count):
            index = self.pixel_index
            self.pixel_index += 1
            self.beat(hashed_beat(self.seed, index), gap=(gaps[i] if gaps else 0),
                      earliest=(earliest if i == 0 else 0), index=index)

    def pixel_lanes(self, lanes, gap=0, earliest=0):
        data = 0
        for lane, word in enumerate(lanes):
            data |= (word & MASK64) << (64 * lane)
        return self.beat(data, gap=gap, earliest=earliest)

    def cmd(self, opcode, channel=0, address=0, wdata=0, last=True, **options):
        return self.beat(command(opcode, channel, address, wdata), cfg=True, last=last, **options)

    def write(self, address, value, channel=0, **options):
        return self.cmd(OP_WRITE, channel, address, value, **options)

    def read(self, address, channel=0, **options):
        return self.cmd(OP_READ, channel, address, **options)

    def map_load(self, channel, words, beats=64, last_on=None, **options):
        """MAP_LOAD and its data beats; last_on is the data beat with ing_last."""
        self.cmd(OP_MAP_LOAD, channel, last=False, **options)
        if last_on is None:
            last_on = beats - 1
        for i in range(beats):
            data = 0
            for j in range(4):
                data |= (words[(4 * i + j) % len(words)] & MASK64) << (64 * j)
            self.beat(data, cfg=True, last=(i == last_on))

    def set_sts_ready(self, tick, value):
        if tick < self.tick:
            raise AssertionError("status ready change in the past")
        self.sts_changes[tick] = value

    def pos_ignored(self, time_ps):
        """A sample is ignored while the position reset is asserted and at
        the first two pos_clk edges after it rises."""
        period = self.clocks["pos_period"]
        first = self.clocks["pos_first"]
        for assert_ps, release_ps in self.pos_resets:
            if assert_ps <= time_ps <= release_ps:
                return True
            if time_ps > release_ps:
                first_edge = max(0, (release_ps - first) // period + 1)
                while self.pos_edge_time(first_edge) <= release_ps:
                    first_edge += 1
                edge = (time_ps - first) // period
                if edge - first_edge < 2:
                    return True
        return False

    def pos_sample(self, edge, sample, valid=True, expect_load=True):
        time_ps = self.pos_edge_time(edge)
        if time_ps <= self.tick_time(self.tick + 1):
            raise AssertionError("position sample at edge %d is in the past" % edge)
        self.pos_records.append((edge, int(valid), sample & MASK40))
        if not valid:
            return None
        if self.pos_ignored(time_ps):
            if expect_load:
                raise AssertionError("sample at pos edge %d is ignored by a reset" % edge)
            return None
        load = self.load_tick(time_ps)
        if load is None:
            raise AssertionError("pos edge %d lies too close to a core_clk edge" % edge)
        for assert_tick, _, release_tick, _ in self.core_reset_plan:
            if assert_tick - 4 <= load <= release_tick + 8:
                raise AssertionError("sample at pos edge %d loads near a core reset" % edge)
        if not expect_load:
            raise AssertionError("sample at pos edge %d would load" % edge)
        self.block.samples[load] = sample & MASK40
        return load

    def pos_edge_for(self, tick, parity=None):
        """First usable pos_clk edge whose sample has its cycle 0 at or after a tick."""
        edge = 0
        while True:
            load = self.load_tick(self.pos_edge_time(edge))
            if (load is not None and load >= tick
                    and self.pos_edge_time(edge) > self.tick_time(self.tick + 1)
                    and not self.pos_ignored(self.pos_edge_time(edge))):
                if parity is None or (load - self.segment_start) % 2 == parity:
                    return edge, load
            edge += 1

    # RESETS

    def release_core(self, release_tick, release_phase):
        """Release of the reset that holds the core from the start."""
        self.core_reset_plan.append((-1, 0, release_tick,
                                     self.tick_time(release_tick) + release_phase))

    def core_reset(self, assert_tick, assert_phase, release_tick, release_phase):
        if assert_tick <= self.tick:
            raise AssertionError("core reset in the past")
        self.core_reset_plan.append((assert_tick, self.tick_time(assert_tick) + assert_phase,
                                     release_tick, self.tick_time(release_tick) + release_phase))

    def link_reset(self, channel, assert_ps, release_ps):
        self.link_resets.append((channel, assert_ps, release_ps))

    def pos_reset(self, assert_ps, release_ps):
        self.pos_resets.append((assert_ps, release_ps))

    def link_pause(self, channel, start_tick, stop_tick):
        """lnk_clk of one channel stopped between two ticks: the FIFO fills,
        words are dropped with an overflow event, and the framer resumes at
        a frame boundary."""
        if start_tick <= self.tick:
            raise AssertionError("link pause in the past")
        self.link_pauses.append((channel, start_tick, stop_tick))
        self.block.pauses.append((channel, start_tick, stop_tick))
        self.block.event(start_tick + 16, channel, EV_OVERFLOW, late=True)

    # RUNNING

    def run_to(self, end_tick):
        while self.tick < end_tick:
            self.step()

    def run_for(self, count):
        self.run_to(self.tick + count)

    def run_until(self, predicate, limit=200000):
        start = self.tick
        while not predicate(self):
            self.step()
            if self.tick - start > limit:
                raise AssertionError("condition never met")

    def run_idle(self, limit=200000):
        """Run until every queued beat is accepted."""
        start = self.tick
        while self.queue:
            self.step()
            if self.tick - start > limit:
                raise AssertionError("ingest queue never drained")

    def status_bound(self, tick):
        bound = 0
        for variant in self.block.variants:
            bound = max(bound, variant.occupancy.get(tick, 0))
        return bound

    def status_floor(self, tick):
        floor = None
        for variant in self.block.variants:
            value = variant.occupancy.get(tick, 0)
            floor = value if floor is None else min(floor, value)
        return floor

    def ready_code(self, tick):
        if self.in_reset or self.segment_start is None or tick < self.segment_start:
            return READY_LOW
        if tick == self.segment_start:
            return READY_ANY
        code = READY_HIGH
        for channel in self.block.channels:
            if channel.writer_blocks(tick):
                return READY_LOW
            if channel.writer_blocks(tick - 1):
                code = READY_ANY
        for map_tick, written in self.block.map_beats[-3:]:
            if tick - 3 <= map_tick <= tick - 1:
                if written:
                    return READY_LOW
                code = READY_ANY
        if self.status_bound(tick - 1) > READY_ENTRIES:
            code = READY_ANY
        if tick in self.blur:
            code = READY_ANY
        return code

    def step(self):
        tick = self.tick
        block = self.block

        # core reset pin
        for assert_tick, assert_ps, release_tick, release_ps in self.core_reset_plan:
            if tick == assert_tick:
                for channel in block.channels:
                    channel.cut_frames(tick, LINK_DRAIN_WINDOW)
                    for frame in channel.current.values():
                        frame.flags |= FRAME_TRUNCATE | FRAME_SKIP
                block.core_reset()
                self.in_reset = True
                self.pending_exec = None
                self.segment_start = None
            if tick == release_tick:
                self.in_reset = False
                self.segment_start = self.core_edge_after(release_ps) + 1
                self.segment_starts.append(self.segment_start)
        active = (not self.in_reset and self.segment_start is not None
                  and tick >= self.segment_start)

        if tick in self.sts_changes:
            self.sts_value = self.sts_changes[tick]
        self.sts_trace.append(self.sts_value)

        # reads of this cycle
        if active:
            for channel in block.channels:
                channel.state_before = channel.state_during
                channel.state_during = channel.state
            for channel in block.channels:
                channel.reader_step(tick, tick - self.segment_start)

        # ing_ready and acceptance
        code = self.ready_code(tick)
        self.ready_trace.append(code)
        accepted = None
        if self.queue and active:
            action = self.queue[0]
            earliest = max(action["earliest"], self.last_accept + 1 + action["gap"])
            if "present" not in action and tick >= earliest:
                action["present"] = tick
            if tick >= earliest and code == READY_HIGH:
                accepted = self.queue.pop(0)
                block.accept(accepted["beat"], tick)
                accepted["tick"] = tick
                self.records.append(accepted)
                self.last_accept = tick
                if accepted["elastic"]:
                    for blurred in range(accepted["present"], tick + 8):
                        self.blur.add(blurred)

        # end of the cycle
        if active:
            block.end_of_cycle_position(tick)
            if self.pending_exec is not None:
                beat, accept_tick = self.pending_exec
                block.execute(beat, accept_tick, tick)
        self.pending_exec = (accepted["beat"], tick) if accepted is not None else None
        for variant in block.variants:
            variant.step(tick, self.sts_value, block.reads_waiting if active else 0)
        self.tick += 1

    # RESULTS

    def finish(self, drain=400):
        """Run past the last beat so that the link and status streams settle,
        and return the expected streams."""
        self.run_idle()
        self.run_for(drain)
        end_tick = self.tick
        block = self.block

        # status: keep what every timing agrees on
        for variant in block.variants:
            variant.segments.append(variant.popped)
            if not variant.idle():
                raise AssertionError("status queue not empty at the end of the run")
        status = []
        segments = len(block.variants[0].segments)
        for s in range(1, segments):
            sequences = [variant.segments[s] for variant in block.variants]
            longest = max(sequences, key=len)
            shortest = min(len(sequence) for sequence in sequences)
            if any(sequence != longest[:len(sequence)] for sequence in sequences):
                entries = floating_status(sequences)
                if entries is None:
                    sequence = [sequence for sequence in sequences
                                if sequence != longest[:len(sequence)]][0]
                    raise AssertionError("status order in segment %d depends on timing:\n%s\n%s"
                                         % (s - 1, [hex(w) for w in sequence],
                                            [hex(w) for w in longest]))
                status.append(entries)
                continue
            last = s == segments - 1
            if last and shortest != len(longest):
                raise AssertionError("status words of the last segment depend on timing")
            entries = [(STATUS_MANDATORY, word) for word in longest[:shortest]]
            entries += [(STATUS_OPTIONAL, word) for word in longest[shortest:]]
            status.append(entries)

        # link: flags for link resets and pauses and for the end of the run
        for channel_index, assert_ps, release_ps in self.link_resets:
            assert_tick = self.core_edge_after(assert_ps) - 1
            release_tick = self.core_edge_after(release_ps)
            for frame in block.channels[channel_index].frames:
                if (frame.last_tick is not None and frame.last_tick >= assert_tick - LINK_DRAIN_WINDOW
                        and frame.first_tick <= release_tick + LINK_RESUME_WINDOW):
                    frame.flags |= FRAME_TRUNCATE | FRAME_SKIP
        for channel_index, start_tick, stop_tick in self.link_pauses:
            for frame in block.channels[channel_index].frames:
                if (frame.last_tick is not None and frame.last_tick >= start_tick - LINK_DRAIN_WINDOW
                        and frame.first_tick <= stop_tick + LINK_RESUME_WINDOW):
                    frame.flags |= FRAME_TRUNCATE | FRAME_SKIP
        for channel in block.channels:
            for frame in channel.frames:
                if not frame.complete or frame.last_tick >= end_tick - 2 * LINK_DRAIN_WINDOW:
                    frame.flags |= FRAME_TRUNCATE | FRAME_SKIP
        return {"end_tick": end_tick, "status": status}
