#!/usr/bin/env python3
import argparse
import copy
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "model"))
import bsf_model as m  # noqa: E402

HEADER = "// made by tests/gen_cases.py, do not edit"

CLOCKS = {
    "core_period": 889,            # ps, from +period_ns=0.8889
    "core_first": 2000,
    "lnk_period": 1333,
    "lnk_first": [1111, 1444, 1777, 1234],
    "pos_period": 20000,
    "pos_first": 7300,
    "margin": 40,
}

RESET_CORE = 1
RESET_LINK = 2
RESET_POS = 3

IDENTITY_MAP = 0xFEDCBA9876543210


# CASE

class Case:
    def __init__(self, name, columns, seed):
        self.name = name
        self.columns = columns
        self.seed = seed
        self.random = random.Random(seed * 7919 + columns)
        self.sim = m.Simulation(columns, CLOCKS, seed)
        self.resets = []            # (kind, channel, assert ps, release ps)
        self.measure = {}
        self.velocity = columns * 128
        self.pauses = []            # (channel, stop ps, restart ps)

    def safe(self, time_ps):
        """True when a reset pin may change at this time: the bench samples
        every output 50 ps before each rising clock edge."""
        clocks = [(CLOCKS["core_first"], CLOCKS["core_period"]),
                  (CLOCKS["pos_first"], CLOCKS["pos_period"])]
        clocks += [(first, CLOCKS["lnk_period"]) for first in CLOCKS["lnk_first"]]
        for first, period in clocks:
            phase = (time_ps - first) % period
            if phase < 60 or phase > period - 60:
                return False
        return True

    def phase_in(self, tick):
        """A random phase inside a core_clk cycle that is safe for a reset pin."""
        sim = self.sim
        while True:
            phase = self.random.randrange(60, CLOCKS["core_period"] - 60)
            if self.safe(sim.tick_time(tick) + phase):
                return phase

    def safe_after(self, time_ps):
        while not self.safe(time_ps):
            time_ps += 37
        return time_ps

    # BOOT

    def boot(self, release_tick=8):
        """Release every reset and take a READ of ID in the first cycle
        that ing_ready allows, with the beat presented during the reset."""
        sim = self.sim
        phase = self.phase_in(release_tick)
        sim.release_core(release_tick, phase)
        self.resets.append((RESET_CORE, 0, 0, sim.tick_time(release_tick) + phase))
        for channel in range(4):
            self.resets.append((RESET_LINK, channel, 0, self.safe_after(3000 + 517 * channel)))
        sim.pos_reset(0, self.safe_after(4000))
        self.resets.append((RESET_POS, 0, 0, self.safe_after(4000)))
        action = sim.read(m.REG_ID, elastic=True)
        action["present_tick"] = release_tick - 2

    def random_map(self):
        return [self.random.getrandbits(64) for _ in range(256)]

    def random_dose(self):
        return self.random.getrandbits(32), self.random.getrandbits(32)

    def load_maps(self, channels, identity=False):
        maps = {}
        for channel in channels:
            words = [IDENTITY_MAP] * 256 if identity else self.random_map()
            self.sim.map_load(channel, words)
            maps[channel] = words
        return maps

    def core_reset(self, assert_tick, duration_ticks):
        sim = self.sim
        release_tick = assert_tick + duration_ticks
        assert_phase = self.phase_in(assert_tick)
        release_phase = self.phase_in(release_tick)
        sim.core_reset(assert_tick, assert_phase, release_tick, release_phase)
        self.resets.append((RESET_CORE, 0, sim.tick_time(assert_tick) + assert_phase,
                            sim.tick_time(release_tick) + release_phase))
        return release_tick

    def core_pulse(self, tick):
        """core_rst_n low for part of one core_clk cycle, across no edge."""
        sim = self.sim
        assert_phase = release_phase = 0
        while release_phase - assert_phase < 100:
            assert_phase = self.phase_in(tick)
            release_phase = self.phase_in(tick)
        sim.core_reset(tick, assert_phase, tick, release_phase)
        self.resets.append((RESET_CORE, 0, sim.tick_time(tick) + assert_phase,
                            sim.tick_time(tick) + release_phase))
        return tick

    def link_reset(self, channel, assert_tick, duration_ps):
        sim = self.sim
        assert_ps = sim.tick_time(assert_tick) + self.phase_in(assert_tick)
        release_ps = self.safe_after(assert_ps + duration_ps)
        sim.link_reset(channel, assert_ps, release_ps)
        self.resets.append((RESET_LINK, channel, assert_ps, release_ps))

    def pos_reset(self, assert_ps, release_ps):
        assert_ps = self.safe_after(assert_ps)
        release_ps = self.safe_after(release_ps)
        self.sim.pos_reset(assert_ps, release_ps)
        self.resets.append((RESET_POS, 0, assert_ps, release_ps))

    def lead_offset(self, words, shift=0, fraction=0, at_tick=None, fine=0):
        """OFFSET that puts the channel position the given number of words
        behind ring word 0 in the tick given (default: now), with the
        velocity in force. fine sets the position bits below the fraction."""
        sim = self.sim
        tick = sim.tick if at_tick is None else at_tick
        acc = (sim.block.acc_value + self.velocity * (tick - sim.tick)) & m.MASK40
        target = (-words * 4096 + shift * 256 + fraction * 32 + fine) & m.MASK21
        return (target - acc) & m.MASK21

    def continuity_sample(self, load_tick, delta, velocity=None):
        """Sample that moves the accumulator by delta (1/256 pixel) against
        its course, when it loads in the tick given."""
        sim = self.sim
        velocity = self.velocity if velocity is None else velocity
        acc = (sim.block.acc_value + velocity * (load_tick - sim.tick)) & m.MASK40
        return (acc + velocity + delta - sim.block.correction) & m.MASK40

    # OUTPUT

    def finish(self, drain=400):
        self.result = self.sim.finish(drain)
        return self

    def write(self, folder):
        sim = self.sim
        base = os.path.join(folder, self.name)
        end_tick = self.result["end_tick"]

        # stimulus
        lines = [HEADER]
        for action in sim.records:
            beat = action["beat"]
            flags = int(beat.cfg) | (int(beat.last) << 1)
            data = beat.data
            if beat.index is not None:
                flags |= 4
                data = beat.index
            tolerance = 0
            not_before = 0
            tick = action["tick"]
            if action["elastic"]:
                flags |= 8
                present = action.get("present_tick", action["present"])
                tolerance = action["tick"] - present
                tick = present
                not_before = action["not_before"] or 0
            lines.append("%02x%02x%04x%08x%08x%064x" % (1, flags, tolerance, not_before, tick, data))
        lines.append("ff" + "0" * 86)
        write_lines(base + ".stim", lines)

        # status ready
        lines = [HEADER]
        previous = None
        for tick, value in enumerate(sim.sts_trace):
            if value != previous:
                lines.append("%08x%02x" % (tick, value))
                previous = value
        lines.append("ffffffff00")
        write_lines(base + ".sready", lines)

        # resets
        lines = [HEADER]
        for kind, channel, assert_ps, release_ps in self.resets:
            lines.append("%02x%02x%016x%016x" % (kind, channel, assert_ps, release_ps))
        lines.append("ff" + "0" * 34)
        write_lines(base + ".rst", lines)

        # position samples
        lines = [HEADER]
        for edge, valid, sample in sorted(sim.pos_records):
            lines.append("%08x%02x%010x" % (edge, valid, sample))
        lines.append("ffffffff" + "0" * 12)
        write_lines(base + ".pos", lines)

        # ing_ready per tick
        lines = [HEADER] + ["%x" % code for code in sim.ready_trace] + ["f"]
        write_lines(base + ".rdy", lines)

        # link words
        for channel in range(4):
            lines = [HEADER]
            frames = sim.block.channels[channel].frames
            for segment in range(len(sim.segment_starts)):
                lines.append("8" + "0" * 33)
                for frame in frames:
                    if frame.segment != segment:
                        continue
                    for i, (sof, data) in enumerate(frame.link_words()):
                        flags = frame.flags if i == 0 else 0
                        lines.append("%x%01x%032x" % (flags, sof, data))
            lines.append("f" + "0" * 33)
            write_lines(base + ".lnk%d" % channel, lines)

        # status words
        lines = [HEADER]
        for entries in self.result["status"]:
            lines.append("8" + "0" * 9)
            for kind, word in entries:
                lines.append("%x0%08x" % (kind, word))
        lines.append("f" + "0" * 9)
        write_lines(base + ".sts", lines)

        # run settings
        values = [0] * 64
        values[0] = 0xB5F0CA5E
        values[1] = self.columns
        values[2] = CLOCKS["core_period"]
        values[3] = CLOCKS["core_first"]
        values[4] = CLOCKS["lnk_period"]
        for channel in range(4):
            values[5 + channel] = CLOCKS["lnk_first"][channel]
        values[9] = CLOCKS["pos_period"]
        values[10] = CLOCKS["pos_first"]
        values[11] = end_tick
        values[12] = self.seed
        values[13] = len(sim.segment_starts)
        for i, start in enumerate(sim.segment_starts[:4]):
            values[14 + i] = start
        values[18] = self.measure.get("mode", 0)
        values[19] = self.measure.get("channel", 0)
        values[20] = self.measure.get("velocity", 0)
        values[21] = self.measure.get("first_frame", 2)
        values[23] = self.measure.get("until", 0)
        for i, (channel, stop_ps, restart_ps) in enumerate(self.pauses[:4]):
            values[40 + 3 * i] = channel + 1
            values[41 + 3 * i] = stop_ps
            values[42 + 3 * i] = restart_ps
        samples = self.measure.get("samples", [])
        values[22] = len(samples)
        for i, (track, load_cycle) in enumerate(samples[:8]):
            values[24 + 2 * i] = track
            values[25 + 2 * i] = load_cycle
        lines = [HEADER] + ["%016x" % value for value in values]
        write_lines(base + ".cfg", lines)

    def summary(self):
        sim = self.sim
        events = {}
        for tick, channel, code, late, segment in sim.block.triggers:
            events[(channel, code)] = events.get((channel, code), 0) + 1
        frames = [len(channel.frames) for channel in sim.block.channels]
        status = sum(kind != m.STATUS_DEADLINE
                     for entries in self.result["status"] for kind, _ in entries)
        return ("%-12s cols %2d ticks %5d beats %5d frames %s status words %d events %s"
                % (self.name, self.columns, self.result["end_tick"], len(sim.records), frames,
                   status, sorted(events.items())))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def underruns(case, before=None):
    return [t for t in case.sim.block.triggers
            if t[2] == m.EV_UNDERRUN and (before is None or t[0] < before)]


def next_underruns(sim, channels, limit=4000):
    """Tick in which each channel raises its next underrun, from a copy of
    the simulation run on with the beats queued so far."""
    ahead = copy.deepcopy(sim)
    seen = len(ahead.block.triggers)
    found = {}
    while len(found) < len(channels):
        if ahead.tick - sim.tick > limit:
            raise AssertionError("no underrun of channels %s" % sorted(set(channels) - set(found)))
        ahead.step()
        for tick, channel, code, _, _ in ahead.block.triggers[seen:]:
            if code == m.EV_UNDERRUN and channel in channels:
                found.setdefault(channel, tick)
        seen = len(ahead.block.triggers)
    return found


def drains_ahead(sim, channels, limit=6000):
    """First read and drain's last read of each channel, from a copy of the
    simulation run on with the beats queued so far until every channel
    given has stopped or the limit has passed; None where none came."""
    ahead = copy.deepcopy(sim)
    start = ahead.tick
    ended = len(ahead.block.stripe_ends)
    read_from = len(ahead.block.reads)
    while ahead.tick - start < limit:
        ahead.step()
        if {c for c, _ in ahead.block.stripe_ends[ended:]} >= set(channels):
            break
    found = {}
    for channel in channels:
        reads = [r for r in ahead.block.reads[read_from:] if r[2] == channel and r[3] == 0]
        ends = [t for c, t in ahead.block.stripe_ends[ended:] if c == channel]
        found[channel] = ((reads[0][0], reads[0][4]) if reads else None, ends[0] if ends else None)
    return found


# STRETCHES

class Stretches:
    """Beats that must execute in given cycles and READs whose values are
    stated, in stretches that core resets separate. Cycles count from the
    release of the core reset that opens the stretch."""

    def __init__(self, case):
        self.case = case
        self.sim = case.sim
        self.timed = []           # (action, tick in which it must execute)
        self.checks = []          # (action, channel, address, value)

    def cycle(self, tick=None):
        return self.sim.cycle(tick)

    def tick(self, cycle):
        return self.sim.segment_start + cycle

    def at(self, cycle, action):
        self.timed.append((action, self.tick(cycle)))
        return action

    def command_at(self, cycle, opcode, channel=0, address=0, wdata=0):
        # accepted in the cycle before, so that it executes at the edge that ends this one
        action = self.sim.cmd(opcode, channel, address, wdata, earliest=self.tick(cycle) - 1)
        return self.at(cycle, action)

    def write_at(self, cycle, address, value, channel=0):
        return self.command_at(cycle, m.OP_WRITE, channel, address, value)

    def read_at(self, cycle, address, channel, value):
        action = self.command_at(cycle, m.OP_READ, channel, address)
        self.checks.append((action, channel, address, value))
        return action

    def pixels_at(self, cycle, count):
        self.sim.pixels(count, earliest=self.tick(cycle) - 1)
        for i, action in enumerate(self.sim.queue[-count:]):
            self.at(cycle + i, action)

    def next_segment(self, idle=150):
        sim = self.sim
        sim.run_idle()
        sim.run_for(idle)
        release_tick = self.case.core_reset(sim.tick + 20, 12)
        sim.run_to(release_tick + 2)

    def verify(self):
        for action, tick in self.timed:
            if action["tick"] + 1 != tick:
                raise AssertionError("beat %x executes in tick %d, not %d"
                                     % (action["beat"].data, action["tick"] + 1, tick))
        values = {(tick, first): value for tick, first, value, _ in self.sim.block.responses}
        for action, channel, address, value in self.checks:
            seen = values[(action["tick"] + 1, (1 << 28) | (channel << 8) | address)]
            if seen != value:
                raise AssertionError("READ of %02x, channel %d, in tick %d returns %#x, not %#x"
                                     % (address, channel, action["tick"] + 1, seen, value))


# RUNS

def run_workload(columns):
    """Sustained traffic on all channels with their own maps, dose tables,
    frame tags, offsets and fractions."""
    case = Case("workload", columns, 11)
    sim = case.sim
    case.boot()
    case.load_maps(range(4))
    for channel in range(4):
        dose_lo, dose_hi = case.random_dose()
        sim.write(m.REG_DOSE_LO, dose_lo, channel)
        sim.write(m.REG_DOSE_HI, dose_hi, channel)
        sim.write(m.REG_FRAME_TAG, case.random.getrandbits(32), channel)
    sim.write(m.REG_VELOCITY, case.velocity)
    sim.run_idle()

    # Channel 0 reads each word in the first cycle in which the interface
    # note makes it available, so one more cycle of delay underruns. Every
    # channel position sits 1/256 pixel below the next fraction step, so a
    # carry lost or added below bit 5 changes the fraction.
    first_beat = sim.tick + 8
    leads = [(3, 0, 0), (4, 4, 1), (7, 9, 5), (9, 15, 7)]
    for channel, (words, shift, fraction) in enumerate(leads):
        sim.write(m.REG_OFFSET, case.lead_offset(words, shift, fraction, first_beat, fine=31), channel)
    for channel in range(4):
        sim.cmd(m.OP_START, channel)
    sim.run_idle()
    if sim.tick != first_beat:
        raise AssertionError("workload setup took %d ticks" % (sim.tick - first_beat))
    frames = 9
    sim.pixels(frames * 4096 // columns, earliest=first_beat + 1)
    sim.run_idle()
    end_of_data = sim.tick
    case.finish(300)
    if underruns(case, end_of_data):
        raise AssertionError("workload underruns: %s" % underruns(case, end_of_data)[:4])
    case.measure = {"mode": 1, "first_frame": 2}
    return case


def run_latency(columns):
    """Samples that move the position of channel 0, decoded from its link
    words with an identity map and dose table."""
    case = Case("latency", columns, 12)
    sim = case.sim
    case.boot()
    case.load_maps([0], identity=True)
    correction = 5 * 256
    sim.write(m.REG_CORRECTION, correction)
    sim.cmd(m.OP_START, 0)

    # ring pixel P holds (P >> 2) mod 16, so 12 or more columns give P mod 64
    def structured(first, count):
        for n in range(first, first + count):
            k = n >> 1
            word = m.word_of([((16 * k + i) >> 2) & 15 for i in range(16)])
            sim.pixel_lanes([word, 0, 0, 0])

    velocity = 256
    structured(0, 200)
    sim.write(m.REG_VELOCITY, velocity)
    structured(200, 824)
    sim.run_until(lambda s: s.block.channels[0].next_beat >= 400)
    case.velocity = velocity

    samples = []
    for i, parity in enumerate((0, 1, 0, 1)):
        edge, load = sim.pos_edge_for(sim.tick + 60, parity)
        # new track 32 pixels away from the old one (mod 64) and inside the data
        acc = (sim.block.acc_value + velocity * (load - sim.tick)) & m.MASK40
        target_pixel = 1200 + 500 * i
        old_pixel = (acc >> 8) + 4
        target_pixel += ((old_pixel + 32 - target_pixel) % 64)
        sample = (target_pixel << 8) - correction
        sim.pos_sample(edge, sample)
        samples.append(((sample + correction) >> 8, load - sim.segment_start))
        sim.run_to(load + 200)
    sim.run_idle()
    measured_until = sim.tick - sim.segment_start

    # A read in bank 1 releases bank 0. A sample then lands so that the
    # high-half read of a pair already uses its position in the free bank:
    # that read takes edge words with an underrun, and the next low-half
    # read cannot issue.
    edge, load = sim.pos_edge_for(sim.tick + 10)
    sim.pos_sample(edge, 300 * 4096 - correction)
    sim.run_to(load + 60)
    edge, load = sim.pos_edge_for(sim.tick + 10, parity=0)
    sim.pos_sample(edge, 100 * 4096 - correction)
    sim.run_to(load + 40)
    edge, load = sim.pos_edge_for(sim.tick + 10)
    sim.pos_sample(edge, 350 * 4096 - correction)
    sim.run_to(load + 300)
    case.finish(300)
    edges = [r for r in sim.block.reads if r[7]]
    if len(edges) != 1 or edges[0][3] != 1 or len(underruns(case)) != 2:
        raise AssertionError("latency run: edge reads %s, underruns %s" % (edges, underruns(case)))
    case.measure = {"mode": 2, "channel": 0, "velocity": velocity, "samples": samples,
                    "until": measured_until}
    return case


def run_seams(columns):
    """Reads across every bank seam of both halves at every shift, from even
    and odd start words, with ingest gaps, and an underrun."""
    case = Case("seams", columns, 13)
    sim = case.sim
    case.boot()
    case.load_maps([0, 1])
    for channel in (0, 1):
        dose_lo, dose_hi = case.random_dose()
        sim.write(m.REG_DOSE_LO, dose_lo, channel)
        sim.write(m.REG_DOSE_HI, dose_hi, channel)
    sim.write(m.REG_OFFSET, 8 * 256, 1)      # channel 1 reads 8 pixels further on
    sim.cmd(m.OP_START, 0)
    sim.cmd(m.OP_START, 1)
    gaps = [case.random.choice((0,) * 9 + (1, 2, 4)) for _ in range(2040)]
    sim.pixels(2040, gaps=gaps)

    def place(word, shift, fraction, parity=None, after=None):
        edge, load = sim.pos_edge_for(after if after is not None else sim.tick + 4, parity)
        sample = (word * 4096 + shift * 256 + fraction * 32) & m.MASK21
        sim.pos_sample(edge, sample)
        sim.run_to(load + 1)
        return load

    # bank 0 full and bank 1 written past word 258
    sim.run_until(lambda s: s.block.channels[0].next_beat >= 2 * 259 + 8)
    targets = [(word, shift) for shift in range(8) for word in (254, 255)]
    case.random.shuffle(targets)
    for word, shift in targets:
        place(word, shift, case.random.randrange(8))

    # a read in bank 1 releases bank 0, whose next fill gives words 0 and 1
    place(300, 0, 0)
    sim.run_until(lambda s: s.block.channels[0].next_beat >= 1024 + 2 * 3 + 8)
    targets = [(word, shift) for shift in range(8) for word in (510, 511)]
    case.random.shuffle(targets)
    for word, shift in targets:
        place(word, shift, case.random.randrange(8))

    # a read in the refilled bank 0 releases bank 1, then a jump ahead of
    # the writer underruns and a jump back resumes
    place(100, 3, 1)
    sim.run_for(30)
    written = max(0, (sim.block.channels[0].next_beat - 1536) // 2)
    place(256 + written + 40, 0, 0, parity=1)
    sim.run_for(40)
    place(100, 9, 4)
    sim.run_for(100)
    case.finish(300)
    seam_reads = {(r[2], r[3], r[4], r[5]) for r in sim.block.reads if r[4] in (255, 511)}
    for half in (0, 1):
        for word in (255, 511):
            shifts = {r[3] for r in seam_reads if r[1] == half and r[2] == word}
            if len(shifts) != 16:
                raise AssertionError("seam %d of half %d read at shifts %s" % (word, half, sorted(shifts)))
    if not underruns(case):
        raise AssertionError("seams run has no underrun")
    return case


def run_settings(columns):
    """Shadowed writes on running channels, map loads that are refused or of
    the wrong length, register reads and bad commands, a dose table and tag
    committed mid-stripe on every channel, a set written between a
    committing read and its frame boundary, and an OFFSET whose bits below
    the fraction carry into it in the reads after its committing read."""
    case = Case("settings", columns, 14)
    sim = case.sim
    case.boot()
    case.load_maps([0, 1, 2, 3])

    # wrong lengths on stopped channels
    sim.map_load(1, case.random_map(), beats=10)
    sim.map_load(2, case.random_map(), beats=67, last_on=66)
    sim.cmd(m.OP_MAP_LOAD, 3, last=True, gap=6)

    sim.write(m.REG_VELOCITY, case.velocity, gap=6)
    sim.run_idle()
    first_beat = sim.tick + 6
    # channel 2 reads far behind its writer, so a set tagged with the bank
    # being filled waits long for its arming read
    for channel, words in ((0, 20), (1, 24), (2, 236)):
        sim.write(m.REG_OFFSET, case.lead_offset(words, channel * 3, channel, first_beat), channel)
    for channel in (0, 1, 2):
        sim.cmd(m.OP_START, channel)
    sim.run_idle()
    beats_per_frame = 4096 // columns
    channel2 = sim.block.channels[2]

    sim.pixels(beats_per_frame)
    # dose table and tag of channel 0, offset of channel 1
    for address in (m.REG_DOSE_LO, m.REG_DOSE_HI, m.REG_FRAME_TAG):
        sim.write(address, case.random.getrandbits(32), 0)
    sim.write(m.REG_OFFSET, (sim.block.channels[1].offset + 3 * 256 + 2 * 32) & m.MASK21, 1)

    # channel 2: a dose write while its reader is in the bank being filled,
    # then a tag write for the next bank before the first commits, so that
    # both commit with the later bank
    joined = False
    for attempt in range(3):
        sim.run_idle()
        while channel2.next_beat % 512 != 480:
            sim.pixels(1)
            sim.run_idle()
        sim.write(m.REG_DOSE_LO, case.random.getrandbits(32), 2)
        sim.run_idle()
        while channel2.next_beat % 512 != 0:
            sim.pixels(1)
            sim.run_idle()
        if channel2.pending is not None:
            sim.write(m.REG_FRAME_TAG, 0xC0FFEE00 + attempt, 2)
            joined = True
            break
    if not joined:
        raise AssertionError("no join of pending sets on channel 2")
    sim.pixels(beats_per_frame)

    # map load on a running channel
    sim.map_load(0, case.random_map(), gap=8)
    sim.pixels(beats_per_frame // 2)

    # reads and bad commands, apart so that the status order is fixed
    spaced = {"gap": 10}
    sim.read(m.REG_ID, **spaced)
    sim.read(m.REG_VELOCITY, **spaced)
    sim.read(m.REG_DOSE_LO, 0, **spaced)
    sim.read(m.REG_FRAME_TAG, 0, **spaced)
    sim.read(m.REG_OFFSET, 1, **spaced)
    sim.read(m.REG_STATE, 0, **spaced)
    sim.write(m.REG_ID, 0x12345678, 1, **spaced)
    sim.write(m.REG_STATE, 1, 2, **spaced)
    sim.write(m.REG_FRAME_COUNT, 1, 3, **spaced)
    sim.read(0x05, 2, **spaced)
    sim.cmd(0x0, 3, **spaced)
    sim.cmd(0x7, 1, **spaced)
    sim.cmd(0xF, 2, **spaced)
    sim.cmd(m.OP_START, 0, **spaced)
    sim.cmd(m.OP_STRIPE_END, 3, **spaced)
    sim.cmd(m.OP_STOP, 3, **spaced)
    sim.write(m.REG_CORRECTION, 0xFFFFFF00, **spaced)
    sim.read(m.REG_CORRECTION, **spaced)
    sim.pixels(beats_per_frame)
    sim.run_idle()
    sim.read(m.REG_DOSE_LO, 2, **spaced)
    sim.read(m.REG_FRAME_TAG, 2, **spaced)
    sim.read(m.REG_STATE, 2, **spaced)
    sim.pixels(beats_per_frame // 2)

    # DOSE SETS ON EVERY CHANNEL
    # Channels 0 to 2 stop and all four start afresh, channel 3 for the first
    # time after the bad commands above, so that every reader trails its
    # writer by a few words and no writer holds the ingest. Each channel then
    # takes a new dose table and tag while it runs, and the first frame from
    # its boundary on must be sent whole with them before the run ends.
    for channel in (0, 1, 2):
        sim.cmd(m.OP_STOP, channel)
    sim.run_idle()
    sim.run_for(100)
    first_beat = sim.tick + 8
    leads = {0: (20, 5, 2), 1: (22, 11, 6), 2: (24, 2, 5), 3: (26, 7, 3)}
    for channel in range(4):
        words, shift, fraction = leads[channel]
        sim.write(m.REG_OFFSET, case.lead_offset(words, shift, fraction, first_beat), channel)
    for channel in range(4):
        sim.cmd(m.OP_START, channel)
    sim.pixels(beats_per_frame, earliest=first_beat)
    sim.run_idle()
    written = sim.tick
    sets = {}
    for channel in range(4):
        dose_lo, dose_hi = case.random_dose()
        tag = case.random.getrandbits(32)
        sim.write(m.REG_DOSE_LO, dose_lo, channel)
        sim.write(m.REG_DOSE_HI, dose_hi, channel)
        sim.write(m.REG_FRAME_TAG, tag, channel)
        sets[channel] = {m.REG_DOSE_LO: dose_lo, m.REG_DOSE_HI: dose_hi, m.REG_FRAME_TAG: tag}
    sim.pixels(3 * beats_per_frame)
    sim.run_idle()
    end_of_data = sim.tick
    sim.run_for(300)

    # SET WRITTEN BEHIND THE COMMITTING READ
    # Channel 0 starts afresh and takes a dose table and tag, which commit
    # with the read that completes input row 128k. A second set written a
    # few cycles after that read, while its frame is still 16 rows from the
    # crossbar, joins no pending set: frame k goes out whole with the first
    # set and a later frame with the second.
    for channel in range(4):
        sim.cmd(m.OP_STOP, channel)
    sim.run_idle()
    sim.run_for(100)
    behind_start = sim.tick
    restart_beat = sim.tick + 4
    sim.write(m.REG_OFFSET, case.lead_offset(20, 9, 4, restart_beat), 0)
    sim.cmd(m.OP_START, 0)
    sim.pixels(beats_per_frame // 2, earliest=restart_beat)
    sim.run_idle()
    first_set = dict(zip((m.REG_DOSE_LO, m.REG_DOSE_HI), case.random_dose()))
    first_set[m.REG_FRAME_TAG] = case.random.getrandbits(32)
    for address, value in first_set.items():
        sim.write(address, value, 0)
    sim.run_idle()

    # committing read of the first set
    ahead = copy.deepcopy(sim)
    ahead.pixels(2 * beats_per_frame)
    ahead.run_until(lambda s: any(c[0] == 0 and c[1] >= sim.tick for c in s.block.commits))
    committing = [c[1] for c in ahead.block.commits if c[0] == 0 and c[1] >= sim.tick][0]

    # second set, executed from two cycles after the committing read
    while sim.tick < committing + 1:
        sim.pixels(1)
        sim.run_idle()
    second_set = dict(zip((m.REG_DOSE_LO, m.REG_DOSE_HI), case.random_dose()))
    second_set[m.REG_FRAME_TAG] = case.random.getrandbits(32)
    behind = [sim.write(m.REG_FRAME_TAG, second_set[m.REG_FRAME_TAG], 0, earliest=committing + 1),
              sim.write(m.REG_DOSE_LO, second_set[m.REG_DOSE_LO], 0),
              sim.write(m.REG_DOSE_HI, second_set[m.REG_DOSE_HI], 0)]
    sim.pixels(3 * beats_per_frame)
    sim.run_idle()
    sim.run_for(300)

    # OFFSET CARRY INTO THE FRACTION
    # A sample puts 30 in bits [4:0] of the accumulator, and channel 1 starts
    # with an OFFSET whose bits [4:0] are 2, so that every position of the
    # channel carries into bit 5, the fraction's lowest bit (interface note,
    # Position). A new OFFSET with the same low bits commits mid-stripe, and
    # the reads issued right after the committing read must already take
    # that carry from it (interface note, Read-side settings).
    sim.cmd(m.OP_STOP, 0)
    sim.run_idle()
    sim.run_for(100)
    edge, load = sim.pos_edge_for(sim.tick + 30)
    sim.pos_sample(edge, case.continuity_sample(load, 30))
    sim.run_to(load + 2)
    if sim.block.acc_value & 31 != 30:
        raise AssertionError("accumulator bits [4:0] are %d after the sample" % (sim.block.acc_value & 31))
    carry_start = sim.tick
    carry_beat = sim.tick + 4
    sim.write(m.REG_OFFSET, case.lead_offset(22, 6, 3, carry_beat), 1)
    sim.cmd(m.OP_START, 1)
    sim.pixels(beats_per_frame // 2, earliest=carry_beat)
    sim.run_idle()
    moved = (sim.block.channels[1].offset + 2 * 256 + 3 * 32) & m.MASK21
    if moved & 31 != 2:
        raise AssertionError("OFFSET bits [4:0] of channel 1 are %d" % (moved & 31))
    sim.write(m.REG_OFFSET, moved, 1)
    sim.pixels(3 * beats_per_frame)

    # The same course with bit 1 of the new OFFSET missing from the two reads
    # after the committing read, as a control that the carry reaches the link
    short = copy.deepcopy(sim)
    short_channel = short.block.channels[1]
    exact_position = short_channel.position

    def short_position(tick):
        after = [c[1] for c in short.block.commits if c[0] == 1 and c[1] > carry_start]
        if after and tick - after[0] in (1, 2):
            return (short.block.acc_at(tick - 2) + (short_channel.offset_read & ~2)) & m.MASK21
        return exact_position(tick)

    short_channel.position = short_position
    short.run_idle()
    short.run_for(300)
    case.finish(300)

    executed = [action["tick"] + 1 - committing for action in behind]
    if executed[0] < 2 or executed[-1] > 8:
        raise AssertionError("second set executes %s cycles after the committing read" % executed)
    restarted = [c for c in sim.block.commits if c[0] == 0 and c[1] > behind_start]
    if (len(restarted) < 2 or restarted[0][1] != committing or restarted[0][3] != first_set
            or restarted[1][3] != second_set or restarted[1][2] <= restarted[0][2]):
        raise AssertionError("channel 0 commits after its restart: %s" % restarted)
    frames = {f.number: f for f in sim.block.channels[0].frames if f.first_tick > behind_start}
    for _, _, number, values in restarted[:2]:
        frame = frames.get(number)
        if (frame is None or not frame.complete or frame.flags
                or frame.dose != m.dose_table(values[m.REG_DOSE_LO], values[m.REG_DOSE_HI])
                or frame.tag != values[m.REG_FRAME_TAG]):
            raise AssertionError("channel 0: frame %d not sent whole with its own set" % number)

    commits = [(c[0], c[2], sorted(c[3])) for c in sim.block.commits]
    if len(commits) < 3 or not any(c[0] == 2 and len(c[2]) == 2 for c in commits):
        raise AssertionError("settings commits: %s" % commits)
    late_underruns = [t for t in underruns(case, end_of_data) if t[0] >= written]
    if late_underruns:
        raise AssertionError("settings underruns after the last writes: %s" % late_underruns)
    for channel in range(4):
        late = [c for c in sim.block.commits if c[0] == channel and written < c[1] < behind_start]
        if len(late) != 1 or late[0][3] != sets[channel]:
            raise AssertionError("channel %d commits after the last writes: %s" % (channel, late))
        frames = {f.number: f for f in sim.block.channels[channel].frames
                  if first_beat <= f.first_tick < behind_start}
        number = late[0][2]
        after = frames.get(number)
        before = frames.get(number - 1)
        table = m.dose_table(sets[channel][m.REG_DOSE_LO], sets[channel][m.REG_DOSE_HI])
        if (after is None or before is None or not after.complete or after.flags
                or after.dose != table or after.tag != sets[channel][m.REG_FRAME_TAG]
                or before.dose == table):
            raise AssertionError("channel %d: no frame sent whole with the set of frame %d"
                                 % (channel, number))

    carried = [c for c in sim.block.commits if c[0] == 1 and c[1] > carry_start]
    if len(carried) != 1 or carried[0][3] != {m.REG_OFFSET: moved}:
        raise AssertionError("channel 1 commits after the sample: %s" % carried)
    number = carried[0][2]
    frame = {f.number: f for f in sim.block.channels[1].frames if f.first_tick > carry_start}.get(number)
    control = {f.number: f for f in short_channel.frames if f.first_tick > carry_start}.get(number)
    if (frame is None or not frame.complete or frame.flags or control is None
            or frame.link_words() == control.link_words()):
        raise AssertionError("channel 1: frame %d does not show the carry of its OFFSET" % number)
    return case


def stream_setup(case, channels, leads, doses=True):
    sim = case.sim
    for channel in channels:
        if doses:
            dose_lo, dose_hi = case.random_dose()
            sim.write(m.REG_DOSE_LO, dose_lo, channel)
            sim.write(m.REG_DOSE_HI, dose_hi, channel)
            sim.write(m.REG_FRAME_TAG, case.random.getrandbits(32), channel)
    sim.write(m.REG_VELOCITY, case.velocity)
    sim.run_idle()
    first_beat = sim.tick + len(channels) * 2
    for channel in channels:
        words, shift, fraction = leads[channel]
        sim.write(m.REG_OFFSET, case.lead_offset(words, shift, fraction, first_beat), channel)
    for channel in channels:
        sim.cmd(m.OP_START, channel)
    sim.run_idle()


def run_resets_core(columns):
    """Core resets at random phases in mid-traffic on every channel, with
    status words queued, a beat held through the reset and a transfer in the
    first cycle after it, and a core reset within one cycle."""
    case = Case("resets_core", columns, 15)
    sim = case.sim
    case.boot()
    case.load_maps(range(4))
    leads = {0: (12, 5, 3), 1: (16, 11, 6), 2: (14, 8, 2), 3: (18, 2, 5)}
    for round_index in range(3):
        stream_setup(case, range(4), leads, doses=(round_index != 1))
        sim.pixels(500 + 97 * round_index)
        if round_index == 2:
            break
        # status words waiting behind a low sts_ready are lost with the reset
        sim.run_idle()
        sim.set_sts_ready(sim.tick + 2, 0)
        sim.read(m.REG_ID, gap=2)
        sim.read(m.REG_VELOCITY, gap=2)
        sim.run_idle()
        assert_tick = sim.tick + 120 + 11 * round_index
        release_tick = case.core_reset(assert_tick, 9 + 3 * round_index)
        while sim.tick < assert_tick - 1:
            sim.pixels(1)
            sim.run_idle()
        sim.set_sts_ready(release_tick - 4, 1)
        action = sim.read(m.REG_ID, elastic=True, earliest=release_tick)
        action["present_tick"] = assert_tick
        sim.run_to(release_tick + 1)

    # RESET WITHIN ONE CYCLE
    # The interface note sets no shortest core reset. core_rst_n falls and
    # rises between two core_clk edges while frames stream on every link,
    # and the block must come back as from any other core reset.
    sim.run_idle()
    pulse_tick = sim.tick + 300
    case.core_pulse(pulse_tick)
    while sim.tick < pulse_tick - 1:
        sim.pixels(1)
        sim.run_idle()
    action = sim.read(m.REG_ID, elastic=True, earliest=pulse_tick + 2)
    action["present_tick"] = pulse_tick
    sim.run_to(pulse_tick + 3)
    stream_setup(case, range(4), leads)
    sim.pixels(700)
    case.finish(300)
    return case


def run_resets_link(columns):
    """Each link reset alone and a position reset, in mid-traffic."""
    case = Case("resets_link", columns, 16)
    sim = case.sim
    case.boot()
    case.load_maps(range(4))
    leads = {0: (14, 1, 0), 1: (16, 6, 2), 2: (18, 10, 4), 3: (20, 14, 6)}
    stream_setup(case, range(4), leads)
    sim.pixels(2100 * columns // 16)

    # link clocks 3 and 1 stopped long enough to overflow their FIFOs across
    # a frame boundary, away from the frame boundaries at both ends
    frame_ticks = 4096 // columns
    for channel, delay in ((3, 120), (1, 150)):
        pause_start = sim.tick + delay
        pause_stop = pause_start + frame_ticks + 100
        sim.link_pause(channel, pause_start, pause_stop)
        case.pauses.append((channel, case.safe_after(sim.tick_time(pause_start) + 300),
                            case.safe_after(sim.tick_time(pause_stop) + 300)))

    # link resets, one channel at a time
    start = sim.tick + 500
    for channel in (2, 0, 3, 1):
        sim.run_to(start)
        case.link_reset(channel, start, case.random.randrange(9000, 30000))
        start += 290 + case.random.randrange(60)

    # position samples, three before the reset so that the toggle is high
    for i in range(3):
        edge, load = sim.pos_edge_for(sim.tick + 30)
        sim.pos_sample(edge, case.continuity_sample(load, (-1) ** i * 40))
        sim.run_to(load + 2)

    # a sample during the reset and at the first two edges after it are ignored
    edge, load = sim.pos_edge_for(sim.tick + 30)
    assert_ps = sim.pos_edge_time(edge) - case.random.randrange(2000, 15000)
    release_ps = assert_ps + 45000 + case.random.randrange(5000)
    case.pos_reset(assert_ps, release_ps)
    far = case.continuity_sample(load, 150 * 4096)
    taken = edge
    while sim.pos_ignored(sim.pos_edge_time(taken)):
        sim.pos_sample(taken, far, expect_load=False)
        taken += 1
    while sim.load_tick(sim.pos_edge_time(taken)) is None:
        taken += 1
    load = sim.load_tick(sim.pos_edge_time(taken))
    sim.pos_sample(taken, case.continuity_sample(load, 56))
    sim.run_idle()
    case.finish(300)
    return case


def run_status(columns):
    """sts_ready held low until the queue holds READs back: READs wait,
    events coalesce, and every word comes out in order."""
    case = Case("status", columns, 17)
    sim = case.sim
    case.boot()
    case.load_maps([0, 1])
    sim.write(m.REG_OFFSET, 12 * 4096 + 7 * 256, 1)
    sim.cmd(m.OP_START, 0)
    sim.cmd(m.OP_START, 1)
    sim.pixels(512)
    sim.run_idle()
    sim.run_for(20)

    low_from = sim.tick + 4
    sim.set_sts_ready(low_from, 0)
    spaced = {"gap": 10, "earliest": low_from + 2}
    sim.cmd(0x0, 3, **spaced)
    sim.read(0x7E, 2, gap=10)
    sim.read(m.REG_ID, gap=10)
    sim.read(m.REG_OFFSET, 1, gap=10)
    sim.read(m.REG_STATE, 0, gap=10)
    velocity = 4096
    sim.write(m.REG_VELOCITY, velocity, gap=10)
    sim.run_idle()

    # each sample brings both channels back into bank 0, and both underrun
    # at its end
    for episode in range(7):
        edge, load = sim.pos_edge_for(sim.tick + 20)
        word = 210 if episode < 6 else 262
        sim.pos_sample(edge, word * 4096)
        sim.run_to(load + 40)
        if episode == 4:
            for address in (m.REG_ID, m.REG_VELOCITY):
                sim.read(address, elastic=True, gap=0)
    sim.run_for(30)
    rise = sim.tick + 3
    for action in sim.queue:
        action["not_before"] = rise
    sim.set_sts_ready(rise, 1)
    sim.run_idle()
    sim.run_for(600)
    case.finish(200)
    if min(sim.status_floor(t) for t in range(rise - 40, rise)) <= m.READY_ENTRIES:
        raise AssertionError("status queue does not hold READs back before sts_ready rises")
    return case


def run_stripe(columns):
    """STRIPE_END on two channels with draining, edge words and the
    stripe-done event, a second stripe, and STOP and START in the middle
    of a frame."""
    case = Case("stripe", columns, 18)
    sim = case.sim
    case.boot()
    case.load_maps([0, 1, 3])
    leads = {0: (12, 2, 1), 1: (14, 13, 5), 3: (16, 7, 3)}
    stream_setup(case, (0, 1, 3), leads)
    beats_per_frame = 4096 // columns
    sim.pixels(2 * beats_per_frame + 77)
    sim.cmd(m.OP_STRIPE_END, 0)
    sim.pixels(30)
    sim.cmd(m.OP_STRIPE_END, 3)
    sim.pixels(30)
    sim.run_idle()

    # The refused STRIPE_END comes no earlier than the underrun of channel 1.
    # The model leaves the latency of a bad-command event open, so a command
    # just ahead of the underrun would leave the order of their words open.
    sim.cmd(m.OP_STRIPE_END, 0, gap=24)
    sim.pixels(20)
    sim.cmd(m.OP_START, 0, gap=20)
    sim.pixels(20)
    sim.read(m.REG_STATE, 0, gap=20)
    sim.pixels(40)
    sim.run_idle()
    sim.run_until(lambda s: len(s.block.stripe_ends) == 2)
    sim.pixels(64)
    sim.run_idle()
    sim.read(m.REG_FRAME_COUNT, 0, gap=10)
    sim.read(m.REG_STATE, 1, gap=10)

    # second stripe of channel 0
    sim.run_idle()
    first_beat = sim.tick + 2 + 1
    sim.write(m.REG_OFFSET, case.lead_offset(10, 7, 3, first_beat), 0)
    sim.cmd(m.OP_START, 0)
    sim.pixels(beats_per_frame + 90)

    # STOP in the middle of a frame of channel 1. Channel 0 goes on for more
    # than both banks' worth of beats, which channel 1 must discard without
    # holding ing_ready, and channel 1 then takes a new map and a new start
    sim.cmd(m.OP_STOP, 1)
    sim.pixels(1100)
    sim.run_idle()
    sim.map_load(1, case.random_map(), gap=8)
    sim.run_idle()
    first_beat = sim.tick + 2 + 1 + 6
    sim.write(m.REG_OFFSET, case.lead_offset(11, 1, 6, first_beat), 1, gap=5)
    sim.cmd(m.OP_START, 1)
    sim.pixels(beats_per_frame + 150)
    case.finish(300)
    if sorted(channel for channel, _ in sim.block.stripe_ends) != [0, 3]:
        raise AssertionError("stripe ends: %s" % sim.block.stripe_ends)
    return case


def run_underrun(columns):
    """STATE[4] of every channel: set by an underrun, held across a refused
    START, further underruns, STOP, STRIPE_END and the end of a drain,
    cleared by an accepted START and a core reset, and set by an underrun
    raised in the cycle of an accepted START. The first underruns come one
    channel at a time with every channel read after each, so that any two
    channels read different flags at least once."""
    case = Case("underrun", columns, 19)
    sim = case.sim
    case.boot()
    case.load_maps(range(4))
    leads = {0: (6, 3, 1), 1: (11, 9, 4), 2: (16, 1, 6), 3: (21, 12, 2)}
    stream_setup(case, range(4), leads)
    beats_per_frame = 4096 // columns
    checks = []

    # A read that executes in the cycle after the raise already reads 1, but
    # the model sets the event's pending flag 1, 2 or 4 cycles after the
    # raise, and a response queued before it goes ahead of the event word,
    # so the order of the two words would depend on the timing. The first
    # read expected to show the flag executes once every timing has it.
    settled = max(variant.event_delay for variant in sim.block.variants)

    def state(channel, seen, at=None, **options):
        # at: the tick in which the read must execute
        if at is not None:
            options["earliest"] = at - 1
        checks.append((sim.read(m.REG_STATE, channel, **options), channel, seen, at))

    def states(seen, **options):
        for channel in range(4):
            state(channel, seen[channel], **options)

    def gap():
        sim.run_idle()
        due = next_underruns(sim, range(4))
        ticks = [due[channel] for channel in range(4)]
        if any(later - earlier < 8 for earlier, later in zip(ticks, ticks[1:])):
            raise AssertionError("underruns too close: %s" % ticks)
        return ticks

    def recover():
        # VELOCITY 0 holds every reader while the writers pass it, then the
        # stream goes on at full speed with the leads of the start
        sim.write(m.REG_VELOCITY, 0)
        sim.run_idle()
        held = sim.tick + 4
        while any(channel.last_read_tick is None or channel.last_read_tick < held
                  for channel in sim.block.channels):
            sim.pixels(8)
            sim.run_idle()
        sim.pixels(40)
        sim.write(m.REG_VELOCITY, case.velocity)
        sim.pixels(beats_per_frame)

    # before any underrun
    sim.pixels(beats_per_frame)
    states((False,) * 4)
    sim.pixels(beats_per_frame)

    # first underruns, one channel at a time: a read in the raise cycle,
    # then each channel read once the status order is fixed, the raised
    # one first; then refused STARTs
    due = gap()
    state(0, False, at=due[0])
    for channel in range(4):
        state(channel, True, at=due[channel] + settled)
        for other in range(4):
            if other != channel:
                state(other, other < channel)
    states((True,) * 4, earliest=due[3] + 6)
    for channel in range(4):
        sim.cmd(m.OP_START, channel, gap=10)
        state(channel, True, gap=10)

    # further underruns
    recover()
    due = gap()
    states((True,) * 4, earliest=due[3] + 6)

    # STOP in the cycle before the raise and an accepted START in it
    recover()
    due = gap()
    for channel in range(4):
        sim.cmd(m.OP_STOP, channel, earliest=due[channel] - 2)
        sim.cmd(m.OP_START, channel, earliest=due[channel] - 1)
    states((True,) * 4, earliest=due[3] + 6)
    sim.run_idle()
    executed = {(r["tick"] + 1, r["beat"].data) for r in sim.records if r["beat"].cfg}
    raised = {(t[0], t[1]) for t in underruns(case)}
    for channel, tick in enumerate(due):
        if (tick, m.command(m.OP_START, channel)) not in executed or (tick, channel) not in raised:
            raise AssertionError("channel %d: START and underrun not both in tick %d" % (channel, tick))

    # STOP, then accepted STARTs with new leads
    for channel in range(4):
        sim.cmd(m.OP_STOP, channel, gap=2)
    states((True,) * 4, gap=4)
    stream_setup(case, range(4), {0: (8, 5, 2), 1: (13, 2, 7), 2: (18, 14, 0), 3: (23, 7, 5)},
                 doses=False)
    states((False,) * 4)

    # STRIPE_END before the underrun on channels 2 and 3 and after it on
    # channels 0 and 1, each drain to its end
    sim.pixels(beats_per_frame)
    due = gap()
    sim.cmd(m.OP_STRIPE_END, 2)
    sim.cmd(m.OP_STRIPE_END, 3)
    sim.cmd(m.OP_STRIPE_END, 0, earliest=due[0] + 1)
    sim.cmd(m.OP_STRIPE_END, 1, earliest=due[1] + 1)
    sim.run_idle()
    sim.run_until(lambda s: len(s.block.stripe_ends) == 4)
    sim.run_for(60)
    states((True, True, False, False), gap=4)
    if underruns(case)[-1][:2] != (due[1], 1):
        raise AssertionError("underruns after the STRIPE_ENDs: %s" % underruns(case)[-3:])

    # every channel set, then a core reset
    stream_setup(case, range(4), leads, doses=False)
    sim.pixels(beats_per_frame)
    due = gap()
    states((True,) * 4, earliest=due[3] + 6)
    sim.run_idle()
    release_tick = case.core_reset(sim.tick + 60, 12)
    states((False,) * 4, earliest=release_tick + 8)
    case.finish(300)

    responses = {(tick, first): value for tick, first, value, _ in sim.block.responses}
    for action, channel, seen, at in checks:
        if at is not None and action["tick"] + 1 != at:
            raise AssertionError("STATE read of channel %d executes in tick %d, not %d"
                                 % (channel, action["tick"] + 1, at))
        value = responses[(action["tick"] + 1, (1 << 28) | (channel << 8) | m.REG_STATE)]
        if (value >> 4) != int(seen):
            raise AssertionError("STATE of channel %d read %#x at tick %d, underrun seen should be %d"
                                 % (channel, value, action["tick"] + 1, seen))
    return case


def run_ports(columns):
    """Five port rules, each in its own stretch between core resets: a
    STRIPE_END before a channel's first read, the settings of the last
    frame of a drain and of a STOP, event words ahead of a read response,
    events that never hold the ingest, and a position reset at a pos_clk
    edge. Cycles are counted from the release of each core reset."""
    case = Case("ports", columns, 20)
    sim = case.sim
    case.velocity = 0x800
    case.boot()
    sim.run_until(lambda s: s.segment_start is not None)
    timed = []          # (action, tick in which it must execute)
    checks = []         # (action, channel, address, value)

    def due(cycle):
        # accepted in the cycle before, so that it executes at the edge that ends this one
        return sim.segment_start + cycle - 1

    def at(cycle, action):
        timed.append((action, sim.segment_start + cycle))
        return action

    def expect(action, channel, address, value):
        checks.append((action, channel, address, value))

    def next_segment(idle=150):
        sim.run_idle()
        sim.run_for(idle)
        release_tick = case.core_reset(sim.tick + 20, 12)
        sim.run_to(release_tick + 2)

    # STRIPE_END BEFORE THE FIRST READ
    # Channel 3 takes two beats and drains while the stage is still about
    # 35 words short of them, so its first read waits for the data and its
    # only frame holds it. Channel 1 takes no beat and stops at once.
    case.load_maps([3, 0, 2])
    at(1038, sim.write(m.REG_VELOCITY, 0x800, earliest=due(1038)))
    at(1039, sim.write(m.REG_OFFSET, 0x1DD704, 3))
    at(1040, sim.cmd(m.OP_START, 3))
    sim.pixels(2)
    stripe_end = at(1043, sim.cmd(m.OP_STRIPE_END, 3))
    at(1044, sim.cmd(m.OP_START, 1))
    empty_end = at(1045, sim.cmd(m.OP_STRIPE_END, 1))
    expect(at(4045, sim.read(m.REG_STATE, 3, earliest=due(4045))), 3, m.REG_STATE, 0)
    expect(sim.read(m.REG_STATE, 1), 1, m.REG_STATE, 0)
    expect(sim.read(m.REG_FRAME_COUNT, 3), 3, m.REG_FRAME_COUNT, 1)
    sim.run_idle()
    ends = dict(sim.block.stripe_ends)
    reads = [r[0] for r in sim.block.reads if r[2] == 3]
    if ends.get(1) != empty_end["tick"] + 3:
        raise AssertionError("channel 1 stops in tick %s, not at once" % ends.get(1))
    if 3 not in ends or not reads or reads[0] <= stripe_end["tick"] + 2:
        raise AssertionError("channel 3 reads from tick %s and stops in tick %s"
                             % (reads[:1], ends.get(3)))
    frame = sim.block.channels[3].frames[-1]
    edge_word = frame.dose[0] * 0x1111111111111111 * ((1 << 64) + 1)
    if all(word == edge_word for _, word in frame.link_words()[1:]):
        raise AssertionError("the frame of channel 3 holds no received pixel")
    next_segment()

    # SETTINGS AT THE END OF A DRAIN
    # Every channel takes a new dose table and tag right ahead of its
    # STRIPE_END. The set commits for frame 3 while the drain finishes
    # frame 2, which must keep its own table to its last word. Entry 0,
    # which every edge pixel takes, changes in every channel.
    # Channel 1 takes its map only here, after a core reset, so that a
    # channel 1 that never stops above cannot spoil the later stretches.
    case.load_maps([1])
    leads = {0: (12, 5, 3), 1: (16, 11, 6), 2: (14, 8, 2), 3: (18, 2, 5)}
    sim.write(m.REG_VELOCITY, case.velocity)
    sim.run_idle()
    first_beat = sim.segment_start + 1052 - 2 * leads[0][0]
    for channel in range(4):
        dose_lo, dose_hi = case.random_dose()
        sim.write(m.REG_DOSE_LO, dose_lo, channel)
        sim.write(m.REG_DOSE_HI, dose_hi, channel)
        sim.write(m.REG_FRAME_TAG, case.random.getrandbits(32), channel)
    for channel in range(4):
        words, shift, fraction = leads[channel]
        sim.write(m.REG_OFFSET, case.lead_offset(words, shift, fraction, first_beat), channel,
                  earliest=first_beat - 9 + channel)
    for channel in range(4):
        sim.cmd(m.OP_START, channel)
    sim.pixels(2 * (368 * 16 // columns), earliest=first_beat)
    for channel in range(4):
        dose_lo, dose_hi = case.random_dose()
        if (dose_lo ^ sim.block.channels[channel].dose_lo) & 15 == 0:
            dose_lo ^= 1 + case.random.randrange(15)
        sim.write(m.REG_DOSE_LO, dose_lo, channel)
        sim.write(m.REG_DOSE_HI, dose_hi, channel)
        sim.write(m.REG_FRAME_TAG, case.random.getrandbits(32), channel)
        sim.cmd(m.OP_STRIPE_END, channel)
    ended = len(sim.block.stripe_ends) + 4
    sim.run_idle()
    sim.run_until(lambda s: len(s.block.stripe_ends) == ended)
    expect(sim.read(m.REG_DOSE_LO, 3, earliest=sim.tick + 40), 3, m.REG_DOSE_LO, dose_lo)
    for channel in range(4):
        drained = sim.block.channels[channel]
        commits = [c[2] for c in sim.block.commits if c[0] == channel and c[1] > first_beat]
        last = drained.frames[-1]
        if commits != [3] or drained.edge_row >> 7 != 2 or last.number != 2 or not last.complete:
            raise AssertionError("channel %d: commits for frames %s, edge row %s, last frame %d"
                                 % (channel, commits, drained.edge_row, last.number))
    next_segment()

    # SETTINGS AT A STOP
    # Channel 0 takes a new dose table that commits for frame 3 and stops
    # while rows of frame 2 are still in the pipeline. The words of frame 2
    # that are sent keep its own table.
    sim.write(m.REG_VELOCITY, case.velocity)
    sim.run_idle()
    lead = 14
    first_beat = sim.segment_start + 1048 - 2 * lead
    dose_lo, dose_hi = case.random_dose()
    sim.write(m.REG_DOSE_LO, dose_lo)
    sim.write(m.REG_DOSE_HI, dose_hi)
    sim.write(m.REG_OFFSET, case.lead_offset(lead, 9, 4, first_beat), earliest=first_beat - 2)
    sim.cmd(m.OP_START, 0)
    sim.pixels(64, earliest=first_beat)
    sim.run_idle()
    reader = sim.block.channels[0]
    first_read = min(r[0] for r in sim.block.reads if r[2] == 0 and r[0] >= first_beat)
    commit_tick = first_read + 2 * ((16 * 385 + columns - 1) // columns - 1)
    while sim.tick < commit_tick - 6:
        sim.pixels(1)
        sim.run_idle()
    dose_lo, dose_hi = case.random_dose()
    if (dose_lo ^ reader.dose_lo) & 15 == 0:
        dose_lo ^= 1 + case.random.randrange(15)
    sim.write(m.REG_DOSE_LO, dose_lo, earliest=commit_tick - 5)
    sim.write(m.REG_DOSE_HI, dose_hi)
    sim.pixels(20)
    stop = sim.cmd(m.OP_STOP, 0, earliest=commit_tick + 17)
    sim.pixels(8)
    expect(sim.read(m.REG_DOSE_LO, 0, gap=4), 0, m.REG_DOSE_LO, dose_lo)
    expect(sim.read(m.REG_DOSE_HI, 0), 0, m.REG_DOSE_HI, dose_hi)
    sim.run_idle()
    commits = [c[1:3] for c in sim.block.commits if c[0] == 0 and c[1] > first_beat]
    cut = reader.frames[-1]
    if (commits != [(commit_tick, 3)] or stop["tick"] + 1 != commit_tick + 18
            or cut.number != 2 or cut.complete):
        raise AssertionError("channel 0: commits %s, STOP in tick %d, last frame %d"
                             % (commits, stop["tick"] + 1, cut.number))
    next_segment()

    # EVENTS AHEAD OF A RESPONSE
    # Channels 1 and 3 read the same window and run dry in the same cycle,
    # the first start that puts it in cycle 1268. The READ that executes
    # at the next edge finds both underrun flags pending, so both event
    # words go ahead of its response.
    sim.write(m.REG_VELOCITY, case.velocity)
    sim.run_idle()

    def dry_stream(simulation, first_beat):
        offset = case.lead_offset(10, 6, 3, first_beat)
        simulation.write(m.REG_OFFSET, offset, 1, earliest=first_beat - 5)
        simulation.write(m.REG_OFFSET, offset, 3)
        simulation.cmd(m.OP_START, 1)
        simulation.cmd(m.OP_START, 3)
        simulation.pixels(400, earliest=first_beat)
        simulation.run_idle()
        return next_underruns(simulation, (1, 3))

    first_beat = sim.segment_start + 848
    for _ in range(4):
        raised = dry_stream(copy.deepcopy(sim), first_beat)
        if raised[1] == sim.segment_start + 1268:
            break
        first_beat += sim.segment_start + 1268 - raised[1]
    raised = dry_stream(sim, first_beat)
    if raised[1] != raised[3]:
        raise AssertionError("channels 1 and 3 underrun in ticks %s" % raised)
    at(raised[1] + 1 - sim.segment_start, sim.read(m.REG_ID, 3, earliest=raised[1]))
    next_segment()

    # EVENTS NEVER HOLD THE INGEST
    # Each writer stops at beat 500 of bank 1 with bank 0 free, and a
    # velocity of about 118 ring words a cycle makes every reader underrun
    # over and over on the data it holds. With no READ in flight the queue
    # counts at most 10 entries, so ing_ready may not fall, and the WRITE
    # that ends the storm must enter in the cycle in which it is presented.
    # sts_ready stays low through the storm: with words leaving, the groups
    # would depend on the output timing, which the note leaves open.
    leads = {0: (6, 3, 1), 1: (9, 12, 5), 2: (12, 7, 2), 3: (15, 1, 6)}
    sim.write(m.REG_VELOCITY, case.velocity)
    sim.run_idle()
    first_beat = sim.tick + 12
    for channel in range(4):
        words, shift, fraction = leads[channel]
        sim.write(m.REG_OFFSET, case.lead_offset(words, shift, fraction, first_beat), channel)
    for channel in range(4):
        sim.cmd(m.OP_START, channel)
    sim.pixels(512 + 500, earliest=first_beat)
    sim.write(m.REG_VELOCITY, 0x54076641)
    sim.run_idle()
    storm = sim.tick
    sim.set_sts_ready(storm, 0)
    sim.set_sts_ready(storm + 2100, 1)
    calm = sim.write(m.REG_VELOCITY, case.velocity, earliest=storm + 2000)
    for channel in range(4):
        sim.cmd(m.OP_STOP, channel)
    sim.run_idle()
    expect(sim.read(m.REG_VELOCITY, earliest=storm + 2200), 0, m.REG_VELOCITY, case.velocity)
    sim.run_idle()
    if calm["tick"] != storm + 2000 or any(code != m.READY_HIGH
                                           for code in sim.ready_trace[storm:calm["tick"] + 1]):
        raise AssertionError("ing_ready may fall in the storm, the WRITE enters in tick %d" % calm["tick"])
    raised = [t for t in underruns(case) if t[0] >= storm]
    if len(raised) < 2000:
        raise AssertionError("only %d underruns in the storm" % len(raised))
    next_segment(300)

    # POSITION RESET AT A POS_CLK EDGE
    # One sample since the last position reset leaves the toggle at 1, and
    # pos_rst_n falls just ahead of a pos_clk edge with no core_clk edge
    # between. The accumulator must go on adding VELOCITY through the reset.
    # CORRECTION puts a sample of 0 three words behind the true position of
    # every channel, inside the data it holds, so that a false load shows
    # on the link before anywhere else.
    velocity = 0x700
    case.velocity = velocity
    sim.write(m.REG_VELOCITY, velocity)
    sim.run_idle()
    first_beat = sim.tick + 16
    leads = {0: (20, 4, 2), 1: (24, 10, 5), 2: (22, 13, 1), 3: (26, 7, 6)}
    offsets = [case.lead_offset(*leads[channel], at_tick=first_beat) for channel in range(4)]

    def course(tick):
        return (sim.block.acc_value + velocity * (tick - sim.tick)) & m.MASK40

    def reset_pin(edge):
        edge_ps = sim.pos_edge_time(edge)
        core_edge = edge_ps - (edge_ps - CLOCKS["core_first"]) % CLOCKS["core_period"]
        for ahead_ps in range(100, 460, 10):
            pin = edge_ps - ahead_ps
            if pin > core_edge + 60 and case.safe(pin):
                return pin
        return None

    edge = sim.pos_edge_for(sim.segment_start + 1690)[0]
    while True:
        pin = reset_pin(edge)
        false_load = sim.load_tick(sim.pos_edge_time(edge))
        if pin is not None and false_load is not None:
            words = [((course(false_load - 1) + offset) & m.MASK21) >> 12 for offset in offsets]
            if all(6 <= word % 256 <= 200 for word in words):
                break
        edge += 1
    delta = 40
    sim.write(m.REG_CORRECTION, (course(false_load + 1) + delta - 3 * 4096) & m.MASK21)
    for channel in range(4):
        sim.write(m.REG_OFFSET, offsets[channel], channel)
    for channel in range(4):
        sim.cmd(m.OP_START, channel)
    sim.pixels(2200, earliest=first_beat)
    sample_load = sim.load_tick(sim.pos_edge_time(edge - 2))
    sim.run_to(sample_load - 40)
    sim.pos_sample(edge - 2, case.continuity_sample(sample_load, delta))
    case.pos_reset(pin, pin + 3 * CLOCKS["pos_period"])
    if case.resets[-1][2] != pin or len(sim.pos_records) != 1:
        raise AssertionError("position reset at %d ps after %d samples"
                             % (case.resets[-1][2], len(sim.pos_records)))
    case.finish(300)

    # TIMING AND READ DATA
    for action, tick in timed:
        if action["tick"] + 1 != tick:
            raise AssertionError("beat %x executes in tick %d, not %d"
                                 % (action["beat"].data, action["tick"] + 1, tick))
    values = {(tick, first): value for tick, first, value, _ in sim.block.responses}
    for action, channel, address, value in checks:
        seen = values[(action["tick"] + 1, (1 << 28) | (channel << 8) | address)]
        if seen != value:
            raise AssertionError("READ of %02x, channel %d, returns %#x, not %#x"
                                 % (address, channel, seen, value))
    order = [entries for entries in case.result["status"] if (1, 0x10000300) in entries][0]
    place = order.index((1, 0x10000300))
    ahead = [(1, m.event_word(1, m.EV_UNDERRUN)), (1, m.event_word(3, m.EV_UNDERRUN))]
    if order[place - 2:place] != ahead:
        raise AssertionError("status words ahead of the READ of ID: %s" % order[:place])
    return case


def run_laps(columns):
    """STRIPE_END before a channel's first read, with a stage that hops
    over the received data forwards and backwards, laps the ring between
    two even cycles, jumps with a sample, lands on the data or stands away
    from it."""
    case = Case("laps", columns, 21)
    sim = case.sim
    case.boot()
    sim.run_until(lambda s: s.segment_start is not None)
    plan = Stretches(case)

    def drain_setup(cycle, velocity, offsets, beats=2, velocity_last=False):
        # one beat a cycle, channels in the order of offsets
        channels = list(offsets)
        for i, channel in enumerate(channels):
            plan.write_at(cycle + i, m.REG_OFFSET, offsets[channel], channel)
        cycle += len(channels)
        for i, channel in enumerate(channels):
            plan.command_at(cycle + i, m.OP_START, channel)
        cycle += len(channels)
        plan.pixels_at(cycle, beats)
        cycle += beats
        if not velocity_last:
            plan.write_at(cycle, m.REG_VELOCITY, velocity)
            cycle += 1
        for i, channel in enumerate(channels):
            plan.command_at(cycle + i, m.OP_STRIPE_END, channel)
        cycle += len(channels)
        if velocity_last:
            plan.write_at(cycle, m.REG_VELOCITY, velocity)
            cycle += 1
        return cycle

    def probe(drains, words=1, by_lap=(), staying=(), staying_cycle=None):
        """STATE of each channel in the cycles before and at its first read
        and its drain's last read, as the model places them, and of the
        channels that must stay draining. words: low-half words received."""
        wanted = []
        for channel, (first, last) in sorted(drains.items()):
            if first is None or last is None:
                if channel not in staying:
                    raise AssertionError("channel %d never ends its drain" % channel)
                continue
            if channel in staying:
                raise AssertionError("channel %d reads in tick %d" % (channel, first[0]))
            landed = first[1] == 511 or first[1] < words
            if landed == (channel in by_lap):
                raise AssertionError("channel %d makes its first read at word %d"
                                     % (channel, first[1]))
            wanted += [(first[0] - 1, channel, 2), (first[0], channel, 6),
                       (last - 1, channel, 6), (last, channel, 0)]
        wanted.sort()
        ticks = [tick for tick, _, _ in wanted]
        if len(set(ticks)) != len(ticks) or (ticks and ticks[0] <= plan.timed[-1][1]):
            raise AssertionError("probes collide: %s" % [plan.cycle(t) for t in ticks])
        for tick, channel, value in wanted:
            plan.read_at(plan.cycle(tick), m.REG_STATE, channel, value)
        for i, channel in enumerate(staying):
            plan.read_at(staying_cycle + i, m.REG_STATE, channel, 2)

    # MAPS
    # Map SRAM contents outlive a core reset, so every stretch finds them.
    case.load_maps(range(4))
    plan.next_segment()

    # HOPS OVER THE DATA
    # Four ring words a step from one even cycle to the next: channel 0
    # stands on words 2, 6, 10, ... and channel 3 on 1, 5, 9, ... in every
    # even cycle, so that neither ever finds word 0 available. Nothing
    # else happens until the READs of STATE.
    plan.write_at(1038, m.REG_VELOCITY, 0)
    drain_setup(1040, 0x2000, {c: 0x000800 + 0x1000 * c for c in range(4)})
    drains = drains_ahead(sim, range(4))
    hopped = [c for c, (first, last) in sorted(drains.items()) if last and first[1] not in (0, 511)]
    if hopped != [0, 3] or not all(last for _, last in drains.values()):
        raise AssertionError("drains %s" % drains)
    for channel in range(4):
        plan.read_at(5056 + channel, m.REG_STATE, channel, 0)
    plan.next_segment()

    # OTHER OFFSETS
    drain_setup(40, 0x2000, {0: 0x0A5F3C, 1: 0x13E9A1, 2: 0x1C47E0, 3: 0x0FF0FF})
    probe(drains_ahead(sim, range(4)), by_lap=(2, 3))
    plan.next_segment()

    # BACKWARDS ACROSS RING WORD 0
    drain_setup(40, 0xFFFFE000, {0: 0x03A7C0, 1: 0x0E1234, 2: 0x17F00F, 3: 0x1D4A5A})
    probe(drains_ahead(sim, range(4)), by_lap=(2, 3))
    plan.next_segment()

    # WHOLE RING OR MORE A STEP
    # One channel at a time, each with the stage standing at word 300 while
    # VELOCITY is 0.
    cycle = 40
    for channel, velocity in enumerate((0x00100000, 0xFFF00000, 0x80000000, 0x7FFFFFFF)):
        plan.write_at(cycle, m.REG_VELOCITY, 0)
        sim.run_idle()
        sim.run_for(4)
        offset = (300 * 4096 + 0x5A3 * (channel + 1) - sim.block.acc_value) & m.MASK21
        drain_setup(plan.cycle() + 2, velocity, {channel: offset})
        drains = drains_ahead(sim, [channel])
        probe(drains, by_lap=(channel,))
        cycle = plan.cycle(drains[channel][1]) + 20
    plan.next_segment()

    # SAMPLES ACROSS RING WORD 0
    # VELOCITY stays 0. A sample 200 words ahead takes channel 1 across the
    # boundary, and one 60 words behind 0 takes channel 2 back across it.
    # Channels 0 and 3 jump within their lap both times and stay draining.
    offsets = {0: 100 * 4096 + 0x9C4, 1: 400 * 4096 + 0x3E1, 2: 20 * 4096 + 0x7F7, 3: 200 * 4096 + 0x150}
    drain_setup(40, 0, offsets)
    for channel, sample in ((1, 200 * 4096), (2, -60 * 4096)):
        edge, _ = sim.pos_edge_for(plan.timed[-1][1] + 40)
        sim.pos_sample(edge, sample)
        drains = drains_ahead(sim, [channel])
        probe(drains, by_lap=(channel,))
        sim.run_to(drains[channel][1] + 10)
    drains = drains_ahead(sim, [0, 3], limit=400)
    probe(drains, staying=(0, 3), staying_cycle=plan.cycle() + 20)
    plan.next_segment()

    # LANDING ON THE DATA
    # Twenty words of each half are received, and the stage stands still
    # until the drains begin. Channels 0, 1 and 3 then come up to word 511
    # and find word 0 available, and channel 2 stands on word 18, which a
    # running channel cannot read without high-half word 20; each reads
    # first where it always did.
    offsets = {0: 490 * 4096 + 0x2C0, 1: 280 * 4096 + 0xA11, 3: 450 * 4096 + 0x0E5, 2: 18 * 4096 + 0xB33}
    drain_setup(40, 0x800, offsets, beats=40, velocity_last=True)
    probe(drains_ahead(sim, range(4)), words=20)
    plan.next_segment()

    case.finish(300)
    plan.verify()
    return case


def run_stops(columns):
    """A channel's own accesses in every cycle across its stop, with READs
    of its partition registers: at the end of a drain with a set pending or
    committed for a frame that never came, at a STOP followed by a START,
    and after writes to the stopped channel. Then READs of an OFFSET that
    is pending at the end of a drain, at a STOP of a running or draining
    channel, and at a STRIPE_END with no beat received."""
    case = Case("stops", columns, 22)
    sim = case.sim
    case.velocity = 0x800
    case.boot()
    sim.run_until(lambda s: s.segment_start is not None)
    plan = Stretches(case)

    def flow(simulation, first_cycle, count, channel=0, lead=(6, 5, 3)):
        # OFFSET and START, then pixel beats executed one a cycle from the cycle given
        first_tick = simulation.segment_start + first_cycle - 1
        acc = (simulation.block.acc_value + case.velocity * (first_tick - simulation.tick)) & m.MASK40
        words, shift, fraction = lead
        offset = ((-words * 4096 + shift * 256 + fraction * 32) - acc) & m.MASK21
        simulation.write(m.REG_OFFSET, offset, channel, earliest=first_tick - 3)
        simulation.cmd(m.OP_START, channel)
        simulation.pixels(count, earliest=first_tick)
        return simulation.queue[-count:]

    def steady():
        sim.write(m.REG_VELOCITY, case.velocity)
        sim.run_idle()
        sim.run_for(4)

    def stopped_at(channel):
        ahead = drains_ahead(sim, [channel])
        return ahead[channel][1]

    # DRAIN'S END UNDER A FLOOD OF ACCESSES
    # Channel 0 runs in steady flow with its reset dose table, and the
    # drain after its STRIPE_END issues its last read in cycle 1593. A
    # DOSE_LO written in cycle 1581 is pending until then, and from cycle
    # 1582 on the channel takes a READ of DOSE_LO in every even cycle and a
    # WRITE of DOSE_HI in every odd one.
    case.load_maps(range(4))
    steady()

    # first beat for a last read in cycle 1593
    stripe_end = 1443
    for first_cycle in range(1150, 1350):
        ahead = copy.deepcopy(sim)
        flow(ahead, first_cycle, stripe_end - first_cycle)
        ahead.cmd(m.OP_STRIPE_END, 0)
        ahead.run_until(lambda s: s.block.stripe_ends)
        if ahead.block.stripe_ends[0][1] - ahead.segment_start == 1593:
            break
    else:
        raise AssertionError("no steady flow of channel 0 ends its drain in cycle 1593")
    for i, action in enumerate(flow(sim, first_cycle, stripe_end - first_cycle)):
        plan.at(first_cycle + i, action)
    plan.command_at(stripe_end, m.OP_STRIPE_END, 0)
    last_read = plan.cycle(stopped_at(0))

    # flood
    dose_lo = 0x79EE2F09
    plan.write_at(1581, m.REG_DOSE_LO, dose_lo)
    for cycle in range(1582, 1631):
        if cycle % 2 == 0:
            plan.read_at(cycle, m.REG_DOSE_LO, 0, dose_lo if cycle >= last_read else m.DOSE_LO_RESET)
        else:
            dose_hi = case.random.getrandbits(32)
            plan.write_at(cycle, m.REG_DOSE_HI, dose_hi)
    plan.read_at(1640, m.REG_DOSE_HI, 0, dose_hi)
    plan.read_at(1642, m.REG_STATE, 0, 0)

    # next stripe
    sim.run_idle()
    first_cycle = plan.cycle() + 12
    flow(sim, first_cycle, 2 * (144 * 16 // columns) + 40)
    sim.run_idle()
    first_frame = [f for f in sim.block.channels[0].frames if f.first_tick > plan.tick(1630)][0]
    if (last_read != 1593 or first_frame.number != 0
            or first_frame.dose != m.dose_table(dose_lo, dose_hi)):
        raise AssertionError("channel 0 stops in cycle %d, and its next stripe begins with frame %d"
                             % (last_read, first_frame.number))
    plan.next_segment(300)

    # SET COMMITTED FOR A FRAME THAT NEVER CAME
    # A dose table written ahead of STRIPE_END commits with input row 128,
    # for frame 1, and the drain ends with row 143. From the committing
    # read on, the channel takes a WRITE of FRAME_TAG in every even cycle
    # and a READ in every odd one: of FRAME_COUNT up to the stop, whose
    # value no set changes, and of DOSE_LO, DOSE_HI and FRAME_TAG in turn
    # from the cycle of the drain's last read.
    steady()
    flow(sim, plan.cycle() + 12, 200)
    reader = sim.block.channels[0]
    dose_lo, dose_hi = case.random_dose()
    sim.write(m.REG_DOSE_LO, dose_lo)
    sim.write(m.REG_DOSE_HI, dose_hi)
    sim.cmd(m.OP_STRIPE_END, 0)
    ahead = copy.deepcopy(sim)
    ahead.run_until(lambda s: len(s.block.stripe_ends) > len(sim.block.stripe_ends))
    committed = [c for c in ahead.block.commits if c[0] == 0 and c[1] > sim.tick]
    last_read = plan.cycle(ahead.block.stripe_ends[-1][1])
    if (len(committed) != 1 or committed[0][2] != 1
            or committed[0][3] != {m.REG_DOSE_LO: dose_lo, m.REG_DOSE_HI: dose_hi}
            or ahead.block.channels[0].frames[-1].number != 0):
        raise AssertionError("channel 0: commits %s" % committed)

    # flood
    values = {m.REG_DOSE_LO: dose_lo, m.REG_DOSE_HI: dose_hi, m.REG_FRAME_TAG: reader.frame_tag}
    turn = itertools.cycle((m.REG_DOSE_LO, m.REG_DOSE_HI, m.REG_FRAME_TAG))
    for cycle in range(plan.cycle(committed[0][1]) + 1, last_read + 40):
        if cycle % 2 == 0:
            values[m.REG_FRAME_TAG] = case.random.getrandbits(32)
            plan.write_at(cycle, m.REG_FRAME_TAG, values[m.REG_FRAME_TAG])
        elif cycle < last_read:
            plan.read_at(cycle, m.REG_FRAME_COUNT, 0, 1)
        else:
            address = next(turn)
            plan.read_at(cycle, address, 0, values[address])
    plan.next_segment()

    # STOP UNDER A FLOOD OF ACCESSES, THEN A START
    # A set written while channel 0 runs is still pending at its STOP.
    # Around the STOP the channel takes a READ of DOSE_LO, DOSE_HI or
    # FRAME_TAG in every odd cycle and a WRITE of FRAME_TAG in every even
    # one, up to its next START, whose first frame carries the set and the
    # last tag.
    steady()
    flow(sim, plan.cycle() + 12, 300)
    sim.run_idle()
    values = {m.REG_DOSE_LO: reader.dose_lo, m.REG_DOSE_HI: reader.dose_hi,
              m.REG_FRAME_TAG: reader.frame_tag}
    pending = dict(zip((m.REG_DOSE_LO, m.REG_DOSE_HI), case.random_dose()))
    pending[m.REG_FRAME_TAG] = case.random.getrandbits(32)

    # pending set, then the flood around the STOP
    cycle = plan.cycle() + 1
    cycle += cycle % 2
    for address in (m.REG_DOSE_LO, m.REG_DOSE_HI, m.REG_FRAME_TAG):
        plan.write_at(cycle, address, pending[address])
        cycle += 1
    stop = cycle + 7
    for cycle in range(cycle, stop + 41):
        if cycle == stop:
            plan.command_at(cycle, m.OP_STOP, 0)
            values.update(pending)
        elif cycle % 2 == 0:
            tag = case.random.getrandbits(32)
            plan.write_at(cycle, m.REG_FRAME_TAG, tag)
            (values if cycle > stop else pending)[m.REG_FRAME_TAG] = tag
        else:
            address = next(turn)
            plan.read_at(cycle, address, 0, values[address])

    # next stripe
    flow(sim, stop + 48, 2 * (144 * 16 // columns) + 40)
    sim.run_idle()
    stopped_set = [c for c in sim.block.commits if c[0] == 0 and c[1] > plan.tick(stop - 20)]
    first_frame = [f for f in reader.frames if f.first_tick > plan.tick(stop)][0]
    if (stopped_set or first_frame.number != 0
            or first_frame.dose != m.dose_table(values[m.REG_DOSE_LO], values[m.REG_DOSE_HI])
            or first_frame.tag != values[m.REG_FRAME_TAG]):
        raise AssertionError("channel 0: commits %s before the STOP, first frame %d after it"
                             % (stopped_set, first_frame.number))
    plan.next_segment(300)

    # WRITES TO A STOPPED CHANNEL
    # Channel 0 takes a WRITE of FRAME_TAG in every even cycle across the
    # end of its drain, with a DOSE_LO pending from twelve cycles before it,
    # and a READ of DOSE_LO or DOSE_HI in every odd one. Channel 1, stopped
    # since the core reset, then takes WRITEs of DOSE_HI alternating with
    # READs of its other partition registers, and its first frame after a
    # START carries the last DOSE_HI.
    steady()
    flow(sim, plan.cycle() + 12, 160)
    sim.cmd(m.OP_STRIPE_END, 0)
    last_read = plan.cycle(stopped_at(0))

    # channel 0 across the end of its drain
    values = {m.REG_DOSE_LO: reader.dose_lo, m.REG_DOSE_HI: reader.dose_hi}
    dose_lo = case.random.getrandbits(32)
    plan.write_at(last_read - 12, m.REG_DOSE_LO, dose_lo)
    for cycle in range(last_read - 11, last_read + 30):
        if cycle == last_read:
            values[m.REG_DOSE_LO] = dose_lo
        if cycle % 2 == 0:
            tag = case.random.getrandbits(32)
            plan.write_at(cycle, m.REG_FRAME_TAG, tag)
        else:
            address = (m.REG_DOSE_LO, m.REG_DOSE_HI)[(cycle - last_read) // 2 % 2]
            plan.read_at(cycle, address, 0, values[address])
    plan.read_at(last_read + 31, m.REG_FRAME_TAG, 0, tag)

    # channel 1, stopped
    other = sim.block.channels[1]
    values = {m.REG_DOSE_LO: other.dose_lo, m.REG_FRAME_TAG: other.frame_tag, m.REG_FRAME_COUNT: 0}
    others = itertools.cycle((m.REG_DOSE_LO, m.REG_FRAME_TAG, m.REG_FRAME_COUNT))
    start = last_read + 60
    for cycle in range(start, start + 40):
        if cycle % 2 == start % 2:
            dose_hi = case.random.getrandbits(32)
            plan.write_at(cycle, m.REG_DOSE_HI, dose_hi, 1)
        else:
            address = next(others)
            plan.read_at(cycle, address, 1, values[address])
    plan.read_at(start + 40, m.REG_DOSE_HI, 1, dose_hi)
    flow(sim, start + 48, 2 * (144 * 16 // columns) + 40, channel=1)
    sim.run_idle()
    first_frame = other.frames[0]
    if first_frame.dose != m.dose_table(other.dose_lo, dose_hi):
        raise AssertionError("channel 1 begins with another dose table")
    plan.next_segment(300)

    # OFFSET AT THE END OF A DRAIN
    # Channels 1 and 3 take their OFFSETs while stopped and run at full rate
    # on the same beats until their STRIPE_ENDs in cycles 1464 and 1465.
    # Channel 1 issues its drain's last read in cycle 1599 with 16 columns,
    # and channel 3, further behind, some cycles later. Each takes a new
    # OFFSET a few cycles before its last read, which is still pending at
    # the stop. Channel 1 then takes a READ of OFFSET in every cycle, and
    # channel 3 READs of OFFSET between READs of STATE and FRAME_TAG.
    plan.write_at(1043, m.REG_OFFSET, 0x1F3B6D, 3)
    plan.write_at(1044, m.REG_OFFSET, 0x000994, 1)
    plan.command_at(1045, m.OP_START, 1)
    plan.command_at(1046, m.OP_START, 3)
    plan.pixels_at(1047, 89)
    plan.write_at(1136, m.REG_VELOCITY, case.velocity)
    plan.pixels_at(1137, 327)
    plan.command_at(1464, m.OP_STRIPE_END, 1)
    plan.command_at(1465, m.OP_STRIPE_END, 3)
    drains = drains_ahead(sim, [1, 3])
    last_read = {channel: plan.cycle(drains[channel][1]) for channel in (1, 3)}
    if (columns == 16 and last_read[1] != 1599) or last_read[3] < last_read[1] + 12:
        raise AssertionError("channels 1 and 3 stop in cycles %s" % last_read)

    # channel 1, READs only
    stop = last_read[1]
    plan.write_at(stop - 5, m.REG_OFFSET, 0x1FDD89, 1)
    for cycle in range(stop - 4, stop + 3):
        plan.read_at(cycle, m.REG_OFFSET, 1, 0x1FDD89 if cycle >= stop else 0x000994)

    # channel 3, among other accesses
    stop = last_read[3]
    tag = case.random.getrandbits(32)
    plan.write_at(stop - 4, m.REG_OFFSET, 0x0A4E52, 3)
    plan.write_at(stop - 3, m.REG_FRAME_TAG, tag, 3)
    plan.read_at(stop - 2, m.REG_OFFSET, 3, 0x1F3B6D)
    plan.read_at(stop - 1, m.REG_STATE, 3, 0xE)
    plan.read_at(stop, m.REG_OFFSET, 3, 0x0A4E52)
    plan.read_at(stop + 1, m.REG_FRAME_TAG, 3, tag)
    plan.read_at(stop + 2, m.REG_OFFSET, 3, 0x0A4E52)
    plan.read_at(stop + 3, m.REG_STATE, 3, 0)
    sim.run_idle()
    commits = [c for c in sim.block.commits if c[0] in (1, 3) and c[1] > plan.tick(1040)]
    if commits:
        raise AssertionError("channels 1 and 3 commit %s" % commits)
    plan.next_segment(300)

    # OFFSET AT A STOP
    # Channels 0 and 2 start together in steady flow, and channel 0 drains
    # after the last beat. Each takes a new OFFSET and a STOP before the
    # OFFSET commits, channel 2 while it still reads its data and channel 0
    # while draining, twelve cycles ahead of its drain's end. Channel 2
    # takes a READ of OFFSET in every cycle around its STOP, and channel 0
    # READs of OFFSET between READs of DOSE_LO and STATE. Channels 1 and 3
    # then start in turn, take a new OFFSET and a STRIPE_END with no beat
    # received, and so stop at once with the OFFSET pending.
    steady()
    first_cycle = plan.cycle() + 14
    first_tick = plan.tick(first_cycle) - 1
    old_offset = {0: case.lead_offset(6, 5, 3, first_tick), 2: case.lead_offset(9, 12, 6, first_tick)}
    sim.write(m.REG_OFFSET, old_offset[2], 2)
    sim.cmd(m.OP_START, 2)
    flow(sim, first_cycle, 200)
    sim.cmd(m.OP_STRIPE_END, 0)
    sim.run_idle()

    # channel 2, running
    stop = plan.cycle() + 6
    plan.write_at(stop - 4, m.REG_OFFSET, 0x15C0A7, 2)
    for cycle in range(stop - 3, stop + 4):
        if cycle == stop:
            plan.command_at(cycle, m.OP_STOP, 2)
        else:
            plan.read_at(cycle, m.REG_OFFSET, 2, 0x15C0A7 if cycle > stop else old_offset[2])

    # channel 0, draining
    drain_end = plan.cycle(stopped_at(0))
    stop = drain_end - 12
    if stop - 4 <= plan.cycle(plan.timed[-1][1]):
        raise AssertionError("channel 0 ends its drain in cycle %d" % drain_end)
    plan.write_at(stop - 4, m.REG_OFFSET, 0x0388F1, 0)
    plan.read_at(stop - 3, m.REG_DOSE_LO, 0, reader.dose_lo)
    plan.read_at(stop - 2, m.REG_OFFSET, 0, old_offset[0])
    plan.read_at(stop - 1, m.REG_STATE, 0, 0xE)
    plan.command_at(stop, m.OP_STOP, 0)
    plan.read_at(stop + 1, m.REG_OFFSET, 0, 0x0388F1)
    plan.read_at(stop + 2, m.REG_DOSE_LO, 0, reader.dose_lo)
    plan.read_at(stop + 3, m.REG_OFFSET, 0, 0x0388F1)
    plan.read_at(stop + 4, m.REG_STATE, 0, 0)
    sim.run_idle()
    commits = [c for c in sim.block.commits if c[0] in (0, 2) and c[1] > first_tick]
    ends = [c for c, tick in sim.block.stripe_ends if tick > first_tick]
    if commits or ends:
        raise AssertionError("channels 0 and 2 commit %s and end drains %s" % (commits, ends))

    # channels 1 and 3, no beat
    # The channel reads draining in the cycle after its STRIPE_END executes
    # and stopped from the next, as after a drain whose last read is issued
    # in that cycle.
    probes = {1: (m.REG_STATE, m.REG_OFFSET, m.REG_STATE, m.REG_OFFSET), 3: (m.REG_OFFSET,) * 4}
    offsets = {1: (0x0F00D5, 0x1A6E3B), 3: (0x06B2C4, 0x11D97E)}
    cycle = plan.cycle() + 4
    for channel in (1, 3):
        before, after = offsets[channel]
        plan.write_at(cycle, m.REG_OFFSET, before, channel)
        plan.command_at(cycle + 1, m.OP_START, channel)
        plan.write_at(cycle + 2, m.REG_OFFSET, after, channel)
        plan.read_at(cycle + 3, m.REG_OFFSET, channel, before)
        stop = cycle + 4
        plan.command_at(stop, m.OP_STRIPE_END, channel)
        for step, address in enumerate(probes[channel], 1):
            if address == m.REG_STATE:
                plan.read_at(stop + step, address, channel, 0 if step > 1 else 0xA)
            else:
                plan.read_at(stop + step, address, channel, after if step > 1 else before)
        cycle = stop + 12
    plan.next_segment(300)

    case.finish(300)
    plan.verify()
    return case


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "seams": run_seams,
    "settings": run_settings,
    "resets_core": run_resets_core,
    "resets_link": run_resets_link,
    "status": run_status,
    "stripe": run_stripe,
    "underrun": run_underrun,
    "ports": run_ports,
    "laps": run_laps,
    "stops": run_stops,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases/cCOLUMNS.")
    parser.add_argument("--columns", type=int, nargs="*", default=[16, 12])
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    args = parser.parse_args()
    for columns in args.columns:
        folder = os.path.join(args.out, "c%d" % columns)
        os.makedirs(folder, exist_ok=True)
        for name in args.runs:
            case = RUNS[name](columns)
            case.write(folder)
            print(case.summary())


if __name__ == "__main__":
    main()
