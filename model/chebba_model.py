#!/usr/bin/env python3
# Chebba-PID reference model

import argparse
import copy
import sys
from dataclasses import dataclass, field

BINS = 24
LAYERS = 6
TABLE_SIZE = 256
TABLE_BLOCKS = 32
BLOCK_ENTRIES = 8
PAYLOAD_WORDS = 15
PRODUCT_MAX = 2044
LANE_WIDTHS = (12, 6)

LAYER_DISCARD = 6
LAYER_CONFIG = 7

TARGET_GAINS = 0
TARGET_THRESHOLDS = 1
TARGET_LIKELIHOOD = 2
TARGET_PROBABILITY = 3

NORTH = "north"
SOUTH = "south"


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def charge_field(packet, k):
    return bits(packet, 16 + 10 * k, 10)


def payload_word(packet, i):
    return bits(packet, 16 + 16 * i, 16)


def split_packet(packet):
    return packet & ((1 << 128) - 1), packet >> 128


# packet builders

def header(tag_or_address, layer_code, low=0, target=0):
    if layer_code == LAYER_CONFIG:
        return (target & 7) << 13 | (tag_or_address & 0x3F) << 7 | layer_code << 4 | (low & 0xF)
    return (tag_or_address & 0x1FF) << 7 | (layer_code & 7) << 4 | (low & 0xF)


def tracklet_packet(tag, layer, momentum, charges):
    packet = header(tag, layer, momentum)
    for k, charge in enumerate(charges):
        packet |= (charge & 0x3FF) << (16 + 10 * k)
    return packet


def word_packet(target, address, words, low=0):
    packet = header(address, LAYER_CONFIG, low, target)
    for i, word in enumerate(words):
        packet |= (word & 0xFFFF) << (16 + 16 * i)
    return packet


def gain_packet(layer, gains, low=0):
    packet = header(layer, LAYER_CONFIG, low, TARGET_GAINS)
    for k, gain in enumerate(gains):
        packet |= (gain & 0x3FF) << (16 + 10 * k)
    return packet


def table_packet(target, block, entries, spare=(0,) * 7, low=0):
    words = [value & 0xFFFF for value in entries] + list(spare)
    return word_packet(target, block, words, low)


@dataclass
class Thresholds:
    early_start: int = 0
    early_end: int = 23
    late_start: int = 0
    late_end: int = 23
    cluster_fraction: int = 0
    ct1: int = 8
    ct2: int = 16
    m: tuple = (4, 8, 12)
    e: tuple = (0, 0, 0)
    l: tuple = (0, 0, 0)
    trigger: int = 0

    @classmethod
    def from_packet(cls, packet):
        word = [payload_word(packet, i) for i in range(PAYLOAD_WORDS)]
        return cls(
            early_start=bits(word[0], 0, 5), early_end=bits(word[0], 8, 5),
            late_start=bits(word[1], 0, 5), late_end=bits(word[1], 8, 5),
            cluster_fraction=bits(word[2], 0, 8),
            ct1=bits(word[3], 0, 5), ct2=bits(word[3], 8, 5),
            m=(bits(word[4], 0, 4), bits(word[4], 4, 4), bits(word[4], 8, 4)),
            e=tuple(word[5:8]), l=tuple(word[8:11]), trigger=word[11])

    def words(self, junk=None):
        # Fill the ignored bits from junk (a random.Random) so that the
        # block is seen to ignore them.
        def noise(mask):
            return junk.getrandbits(16) & mask if junk else 0
        word = [
            self.early_start | self.early_end << 8 | noise(0xE0E0),
            self.late_start | self.late_end << 8 | noise(0xE0E0),
            self.cluster_fraction | noise(0xFF00),
            self.ct1 | self.ct2 << 8 | noise(0xE0E0),
            self.m[0] | self.m[1] << 4 | self.m[2] << 8 | noise(0xF000),
            *self.e, *self.l, self.trigger]
        word += [noise(0xFFFF) for _ in range(PAYLOAD_WORDS - len(word))]
        return word

    def packet(self, address=0, junk=None, low=0):
        return word_packet(TARGET_THRESHOLDS, address, self.words(junk), low)


@dataclass
class Config:
    gains: list = field(default_factory=lambda: [[0] * BINS for _ in range(LAYERS)])
    thresholds: Thresholds = field(default_factory=Thresholds)
    likelihood: list = field(default_factory=lambda: [0] * TABLE_SIZE)
    probability: list = field(default_factory=lambda: [0] * TABLE_SIZE)

    def apply(self, packet):
        target = bits(packet, 13, 3)
        address = bits(packet, 7, 6)
        if target == TARGET_GAINS and address < LAYERS:
            self.gains[address] = [charge_field(packet, k) for k in range(BINS)]
        elif target == TARGET_THRESHOLDS:
            self.thresholds = Thresholds.from_packet(packet)
        elif target in (TARGET_LIKELIHOOD, TARGET_PROBABILITY) and address < TABLE_BLOCKS:
            table = self.likelihood if target == TARGET_LIKELIHOOD else self.probability
            for i in range(BLOCK_ENTRIES):
                table[BLOCK_ENTRIES * address + i] = payload_word(packet, i)

    def packets(self, junk=None):
        stream = [gain_packet(layer, self.gains[layer]) for layer in range(LAYERS)]
        stream.append(self.thresholds.packet(junk=junk))
        for target, table in ((TARGET_LIKELIHOOD, self.likelihood),
                              (TARGET_PROBABILITY, self.probability)):
            for block in range(TABLE_BLOCKS):
                entries = table[BLOCK_ENTRIES * block:BLOCK_ENTRIES * (block + 1)]
                spare = [junk.getrandbits(16) if junk else 0 for _ in range(7)]
                stream.append(table_packet(target, block, entries, spare))
        return stream


# tracklet processing

@dataclass
class TrackletView:
    tag: int
    layer: int
    momentum: int
    products: list
    total: int
    early: int
    late: int
    cmax: int
    cpos: int
    cluster_pass: bool
    mclass: int
    ecode: int
    lcode: int
    ctime: int
    address: int
    ratio: int


def window_sum(products, start, end):
    return sum(products[k] for k in range(start, min(end, BINS - 1) + 1))


def threshold_count(value, thresholds):
    return sum(1 for threshold in thresholds if value >= threshold)


def evaluate(config, packet, last_tie=False, strict_fraction=False):
    # last_tie and strict_fraction give faulty variants for checking the cases
    th = config.thresholds
    layer = bits(packet, 4, 3)
    momentum = bits(packet, 0, 4)
    gains = config.gains[layer]
    products = [(charge_field(packet, k) * gains[k] + 256) >> 9 for k in range(BINS)]
    total = sum(products)
    early = window_sum(products, th.early_start, th.early_end)
    late = window_sum(products, th.late_start, th.late_end)

    # three-bin cluster, smallest start on ties
    cmax, cpos = 0, None
    for start in range(BINS - 2):
        if th.late_start <= start and start + 2 <= th.late_end:
            sum3 = products[start] + products[start + 1] + products[start + 2]
            if cpos is None or sum3 > cmax or (last_tie and sum3 == cmax):
                cmax, cpos = sum3, start
    if strict_fraction:
        cluster_pass = cpos is not None and cmax * 256 > total * th.cluster_fraction
    else:
        cluster_pass = cpos is not None and cmax * 256 >= total * th.cluster_fraction

    mclass = threshold_count(momentum, th.m)
    ecode = threshold_count(early, th.e)
    lcode = threshold_count(late, th.l)
    if not cluster_pass:
        ctime = 0
    elif cpos < th.ct1:
        ctime = 1
    elif cpos < th.ct2:
        ctime = 2
    else:
        ctime = 3
    address = mclass << 6 | ecode << 4 | lcode << 2 | ctime
    return TrackletView(
        tag=bits(packet, 7, 9), layer=layer, momentum=momentum, products=products,
        total=total, early=early, late=late, cmax=cmax,
        cpos=-1 if cpos is None else cpos, cluster_pass=cluster_pass,
        mclass=mclass, ecode=ecode, lcode=lcode, ctime=ctime, address=address,
        ratio=signed16(config.likelihood[address]))


def result_word(tag, probability, flag, mask):
    return (tag & 0x1FF) << 23 | (probability & 0xFFFF) << 7 | int(flag) << 6 | (mask & 0x3F)


@dataclass
class Result:
    value: int
    beat: int
    by_last: bool


@dataclass
class Track:
    tag: int
    layer: int
    mask: int = 0
    total: int = 0


class Model:
    options = {}

    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.beat0 = None
        self.track = None

    def reset(self):
        self.beat0 = None
        self.track = None

    def accept(self, data, sop, last, beat=0):
        if sop:
            # A pending beat 0 without its beat 1 is dropped here.
            self.beat0 = data
            return []
        if self.beat0 is None:
            return []
        packet = self.beat0 | data << 128
        self.beat0 = None
        return self.packet(packet, last, beat)

    def packet(self, packet, last=False, beat=0):
        layer = bits(packet, 4, 3)
        if layer == LAYER_DISCARD:
            return []
        if layer == LAYER_CONFIG:
            self.config.apply(packet)
            return []
        return self.tracklet(packet, last, beat)

    def opens_track(self, view):
        return view.layer <= self.track.layer or view.tag != self.track.tag

    def open_track(self, view):
        self.track = Track(tag=view.tag, layer=view.layer)

    def closing_table(self):
        return self.config.probability, self.config.thresholds.trigger

    def tracklet(self, packet, last, beat):
        view = evaluate(self.config, packet, **self.options)
        results = []
        if self.track is not None and self.opens_track(view):
            results.append(self.close(beat, False))
        if self.track is None:
            self.open_track(view)
        self.track.layer = view.layer
        self.track.mask |= 1 << view.layer
        self.track.total += view.ratio
        if last:
            results.append(self.close(beat, True))
        return results

    def close(self, beat, by_last):
        track = self.track
        self.track = None
        clipped = max(-128, min(127, track.total))
        table, trigger = self.closing_table()
        probability = table[clipped + 128]
        flag = probability >= trigger
        return Result(result_word(track.tag, probability, flag, track.mask), beat, by_last)

    def copy(self):
        return copy.deepcopy(self)


# bin map

def lane_bin(lane, part, lanes):
    return part * lanes + lane


def bin_place(k):
    bank = k // 12
    group = (k % 12) // 3
    macro = "low" if group in (0, 2) else "high"
    slot = (k % 12) % 3 + (3 if group >= 2 else 0)
    return macro, bank, slot


def slot_bin(macro, bank, slot):
    if macro == "low":
        return 12 * bank + (slot if slot < 3 else slot + 3)
    return 12 * bank + (slot + 3 if slot < 3 else slot + 6)


def channel(macro):
    return NORTH if macro == "low" else SOUTH


def lane_channels(lanes, place=bin_place):
    parts = BINS // lanes
    return {lane: {channel(place(lane_bin(lane, part, lanes))[0]) for part in range(parts)}
            for lane in range(lanes)}


def check_bin_map(place=bin_place, inverse=slot_bin):
    problems = []
    for lanes in LANE_WIDTHS:
        for lane, channels in lane_channels(lanes, place).items():
            if len(channels) != 1:
                problems.append(f"lanes {lanes}: lane {lane} spans {sorted(channels)}")
    seen = {}
    for k in range(BINS):
        macro, bank, slot = place(k)
        if not 0 <= slot < 6 or (macro, bank, slot) in seen:
            problems.append(f"bin {k}: slot {macro}/{bank}/{slot} is not its own")
        seen[(macro, bank, slot)] = k
        if inverse(macro, bank, slot) != k:
            problems.append(f"bin {k}: slot {macro}/{bank}/{slot} holds bin "
                            f"{inverse(macro, bank, slot)}")
    return problems


# self-test

def hand_config():
    config = Config()
    config.gains = [[512] * BINS for _ in range(LAYERS)]
    config.thresholds = Thresholds(
        early_start=0, early_end=9, late_start=8, late_end=23, cluster_fraction=200,
        ct1=9, ct2=16, m=(4, 8, 12), e=(100, 300, 1000), l=(100, 450, 451),
        trigger=0x1234)
    config.likelihood = [0] * TABLE_SIZE
    config.probability = [(0x100 + index) for index in range(TABLE_SIZE)]
    config.probability[0] = 0x1234
    return config


def hand_charges(peaks):
    charges = [0] * BINS
    for k, value in peaks.items():
        charges[k] = value
    return charges


def run_stream(model, stream):
    results = []
    for index, (data, sop, last) in enumerate(stream):
        results += [r.value for r in model.accept(data, sop, last, index)]
    return results


def packet_beats(packet, last=False):
    beat0, beat1 = split_packet(packet)
    return [(beat0, True, False), (beat1, False, last)]


def self_test(inject_fault=False):
    failures = []

    def expect(name, got, want):
        status = "ok" if got == want else "FAIL"
        print(f"  {status:4} {name}")
        if got != want:
            print(f"       got {got!r}, expected {want!r}")
            failures.append(name)

    print("bin map")
    for lanes in LANE_WIDTHS:
        channels = lane_channels(lanes)
        north = [lane for lane, c in channels.items() if c == {NORTH}]
        south = [lane for lane, c in channels.items() if c == {SOUTH}]
        print(f"  lanes {lanes:2}: north {north}, south {south}")
    expect("every lane in one channel, every slot holds its own bin", check_bin_map(), [])

    # Swap groups 1 and 2 between the macros: the check must object.
    def wrong_place(k):
        group = (k % 12) // 3
        macro, bank, slot = bin_place(k)
        if group in (1, 2):
            macro = "low" if macro == "high" else "high"
        return macro, bank, slot
    expect("a map with groups 1 and 2 swapped is rejected",
           bool(check_bin_map(wrong_place)), True)

    print("products")
    for charge, gain, want in ((1, 256, 1), (1, 255, 0), (1023, 1023, PRODUCT_MAX),
                               (3, 171, 1), (512, 512, 512), (0, 1023, 0)):
        config = Config()
        config.gains[0] = [gain] * BINS
        view = evaluate(config, tracklet_packet(0, 0, 0, [charge] * BINS))
        expect(f"({charge} * {gain} + 256) >> 9", view.products[0], want)

    print("hand-worked tracklet")
    config = hand_config()
    config.likelihood[105] = (-200) & 0xFFFF
    packet = tracklet_packet(5, 3, 7, hand_charges({8: 100, 9: 200, 10: 100, 20: 50}))
    view = evaluate(config, packet)
    expect("total, early, late", (view.total, view.early, view.late), (450, 300, 450))
    expect("cmax, cpos, pass", (view.cmax, view.cpos, view.cluster_pass), (400, 8, True))
    expect("mclass, ecode, lcode, ctime", (view.mclass, view.ecode, view.lcode, view.ctime),
           (1, 2, 2, 1))
    expect("address", view.address, 105)
    model = Model(config)
    got = run_stream(model, packet_beats(packet, last=True))
    # tag 5, sum -200 clips to address 0, probability 0x1234 equals the trigger
    want = 0x02891A48
    if inject_fault:
        want ^= 1 << 6
    expect("single-tracklet result", got, [want])

    print("cluster")
    config = hand_config()
    config.thresholds.late_start = 8
    view = evaluate(config, tracklet_packet(0, 0, 0, hand_charges({8: 10, 9: 10, 10: 10,
                                                                   12: 10, 13: 10, 14: 10})))
    expect("tie takes the smallest start", (view.cmax, view.cpos), (30, 8))
    config.thresholds.cluster_fraction = 128
    view = evaluate(config, tracklet_packet(0, 0, 0, hand_charges({8: 10, 9: 10, 10: 10,
                                                                   12: 10, 13: 10, 14: 10})))
    expect("fraction 128 passes at equality", view.cluster_pass, True)
    config.thresholds.cluster_fraction = 129
    view = evaluate(config, tracklet_packet(0, 0, 0, hand_charges({8: 10, 9: 10, 10: 10,
                                                                   12: 10, 13: 10, 14: 10})))
    expect("fraction 129 fails", (view.cluster_pass, view.ctime), (False, 0))
    config.thresholds.late_start, config.thresholds.late_end = 22, 31
    view = evaluate(config, tracklet_packet(0, 0, 0, hand_charges({22: 5, 23: 5})))
    expect("late window 22..31 has no start bin", (view.cpos, view.ctime, view.late),
           (-1, 0, 10))
    config.thresholds.early_start, config.thresholds.early_end = 10, 3
    view = evaluate(config, tracklet_packet(0, 0, 0, hand_charges({5: 5})))
    expect("empty early window", view.early, 0)

    print("tracks")
    config = hand_config()
    config.likelihood = [(m * 40 - 70) & 0xFFFF for m in range(4) for _ in range(64)]
    # mclass 0..3 give ratios -70, -30, 10, 50
    model = Model(config)
    stream = []
    stream += packet_beats(tracklet_packet(7, 0, 12, [0] * BINS))
    stream += packet_beats(tracklet_packet(7, 2, 12, [0] * BINS))
    stream += packet_beats(tracklet_packet(7, 1, 12, [0] * BINS))     # falling layer
    stream += packet_beats(tracklet_packet(9, 3, 0, [0] * BINS))      # tag change
    stream += packet_beats(tracklet_packet(9, 4, 8, [0] * BINS), last=True)
    got = run_stream(model, stream)
    want = [result_word(7, 0x100 + 228, 0, 0b000101),    # 50 + 50
            result_word(7, 0x100 + 178, 0, 0b000010),    # 50
            result_word(9, 0x100 + 68, 0, 0b011000)]     # -70 + 10
    expect("falling layer and tag change close the open track", got, want)

    print("framing")
    model = Model(hand_config())
    model.config.likelihood = [0] * TABLE_SIZE
    first0, first1 = split_packet(tracklet_packet(3, 0, 0, [0] * BINS))
    lost0, lost1 = split_packet(tracklet_packet(3, 1, 0, [0] * BINS))
    stream = [(first1, False, True),                             # hunting
              (first0, True, False), (first0, True, False),      # sop where beat 1 is due
              (first1, False, False),
              (lost0, False, False), (lost1, False, True)]       # beat 0 without sop
    stream += packet_beats(tracklet_packet(3, LAYER_DISCARD, 0, [0] * BINS), last=True)
    stream += packet_beats(tracklet_packet(3, 2, 0, [0] * BINS), last=True)
    got = run_stream(model, stream)
    expect("sop on beat 1, beat 0 without sop, layer code 6",
           got, [result_word(3, 0x100 + 128, 0, 0b101)])

    print("configuration in stream order")
    config = hand_config()
    config.likelihood = [10] * TABLE_SIZE
    model = Model(config)
    stream = packet_beats(tracklet_packet(4, 0, 0, [0] * BINS))
    stream += packet_beats(table_packet(TARGET_LIKELIHOOD, 0, [(-30) & 0xFFFF] * 8))
    stream += packet_beats(table_packet(TARGET_PROBABILITY, 13, [0x7777] * 8))
    stream += packet_beats(table_packet(TARGET_PROBABILITY, 45, [0x0001] * 8))   # ignored
    stream += packet_beats(gain_packet(6, [0] * BINS))                           # ignored
    stream += packet_beats(tracklet_packet(4, 1, 0, [0] * BINS), last=True)
    got = run_stream(model, stream)
    # 10 from the old table, -30 from the new one: sum -20, address 108
    expect("open track keeps its sum, closes with the new table",
           got, [result_word(4, 0x7777, 1, 0b11)])

    print("reset")
    model = Model(hand_config())
    model.config.likelihood = [0] * TABLE_SIZE
    stream = packet_beats(tracklet_packet(2, 0, 0, [0] * BINS))
    run_stream(model, stream)
    model.accept(split_packet(tracklet_packet(2, 1, 0, [0] * BINS))[0], True, False)
    model.reset()
    stream = [(split_packet(tracklet_packet(2, 1, 0, [0] * BINS))[1], False, True)]
    stream += packet_beats(tracklet_packet(2, 2, 0, [0] * BINS), last=True)
    got = run_stream(model, stream)
    expect("open track and pending beat 0 discarded",
           got, [result_word(2, 0x100 + 128, 0, 0b100)])

    if failures:
        print(f"SELF-TEST FAIL ({len(failures)} failed)")
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Chebba-PID reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt one hand-worked result to show that the self-test fails")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.inject_fault)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
