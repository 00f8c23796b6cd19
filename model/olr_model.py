import re
from pathlib import Path

# SIZES
NUM_CLASS = 4
NUM_SLOT = 8
NUM_OBJ = NUM_CLASS * NUM_SLOT
NUM_TILE = 8
FRAME = 25
COORD_W = 17
MASK_LSB = NUM_OBJ * COORD_W
WORD_W = MASK_LSB + NUM_OBJ
THR_W = 10
CLASS_NAMES = ("eg", "tau", "jet", "mu")

# TIMING
FRAME_START = 2          # frame 0's cycle 0 is T0 + 2
OUTPUT_CYCLE = 43        # out_valid in this frame cycle
START_TO_OUTPUT = FRAME_START + OUTPUT_CYCLE

# ERROR KINDS
MARKER_ERROR = 1
OVERFLOW_ERROR = 2

# APB STEP REGISTER
STEP_REGISTER_MASK = 0x13FFF


def read_sat(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+SAT\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no SAT in {package_path}")
    return int(match.group(1))


# RECORDS
def make_record(et, eta, phi, quality):
    return ((et & 0x7FF) << 21) | ((eta & 0x1FF) << 12) | ((phi & 0xFF) << 4) | (quality & 0xF)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def record_phi(record):
    return (record >> 4) & 0xFF


def record_coord(record):
    return (((record >> 12) & 0x1FF) << 8) | ((record >> 4) & 0xFF)


def with_coord(record, coord):
    return (record & ~0x1FFFF0 & 0xFFFFFFFF) | ((coord >> 8) << 12) | ((coord & 0xFF) << 4)


# STEP CONFIGURATION
def step_config(killer, victim, threshold, enable):
    return ((enable & 1) << 14) | ((threshold & ((1 << THR_W) - 1)) << 4) | ((victim & 3) << 2) | (killer & 3)


def step_fields(config):
    return (config & 3, (config >> 2) & 3, (config >> 4) & 0x3FF, (config >> 14) & 1)


def register_to_config(register):
    return (register & 0x3FFF) | (((register >> 16) & 1) << 14)


def config_to_register(config):
    return (config & 0x3FFF) | (((config >> 14) & 1) << 16)


def step_register_value(written):
    return written & STEP_REGISTER_MASK


def step_write_accepted(register, sat):
    return ((register >> 4) & 0x3FF) <= sat * sat


def chain_bits(configs):
    # Tile 7's configuration goes first, most significant bit first, so it ends in tile 7's shadow.
    bits = []
    for config in reversed(configs):
        bits.extend((config >> bit) & 1 for bit in range(14, -1, -1))
    return bits


# DISTANCE
def distance2(killer_coord, victim_coord, sat):
    delta_eta = signed(killer_coord >> 8, 9) - signed(victim_coord >> 8, 9)
    delta_phi = signed((killer_coord & 0xFF) - (victim_coord & 0xFF), 8)
    eta_part = min(abs(delta_eta), sat)
    phi_part = min(abs(delta_phi), sat)
    return eta_part * eta_part + phi_part * phi_part


# CASCADE WORD
def word_coord(word, obj):
    return (word >> (COORD_W * obj)) & 0x1FFFF


def word_mask(word, obj):
    return (word >> (MASK_LSB + obj)) & 1


def assemble(lists, filler=None):
    word = 0
    for cls in range(NUM_CLASS):
        for slot in range(NUM_SLOT):
            obj = NUM_SLOT * cls + slot
            if slot < len(lists[cls]):
                word |= record_coord(lists[cls][slot]) << (COORD_W * obj)
                word |= 1 << (MASK_LSB + obj)
            elif filler is not None:
                word |= (filler[obj] & 0x1FFFF) << (COORD_W * obj)
    return word


def step_word(config, word, sat):
    killer, victim, threshold, enable = step_fields(config)
    if not enable:
        return word
    cleared = 0
    for victim_slot in range(NUM_SLOT):
        victim_obj = NUM_SLOT * victim + victim_slot
        victim_coord = word_coord(word, victim_obj)
        for killer_slot in range(NUM_SLOT):
            if killer == victim and killer_slot == victim_slot:
                continue
            killer_obj = NUM_SLOT * killer + killer_slot
            if not word_mask(word, killer_obj):
                continue
            if distance2(word_coord(word, killer_obj), victim_coord, sat) < threshold:
                cleared |= 1 << (MASK_LSB + victim_obj)
                break
    return word & ~cleared


def cascade(configs, word, sat):
    for config in configs:
        word = step_word(config, word, sat)
    return word


def compact(word, lists):
    result = []
    for cls in range(NUM_CLASS):
        survivors = []
        for slot, record in enumerate(lists[cls]):
            obj = NUM_SLOT * cls + slot
            if word_mask(word, obj):
                survivors.append(with_coord(record, word_coord(word, obj)))
        result.append(survivors)
    return result


def process_crossing(configs, lists, sat):
    for records in lists:
        if len(records) > NUM_SLOT:
            raise ValueError("more than eight records in a class")
    return compact(cascade(configs, assemble(lists), sat), lists)


def list_word(records):
    value = len(records) << 256
    for slot, record in enumerate(records):
        value |= record << (32 * slot)
    return value


# TILE
class Tile:
    def __init__(self, sat):
        self.sat = sat
        self.shadow = 0
        self.active = 0
        self.output = 0

    def shift(self, config):
        self.shadow = config & 0x7FFF

    def word(self, word, valid, update):
        if update:
            self.active = self.shadow
        if valid:
            self.output = step_word(self.active, word, self.sat)
        return self.output


# LINK STREAMS
# A stream holds one (first, valid, record) tuple per cycle, and cycles past its end are idle.
def stream_at(stream, cycle):
    if 0 <= cycle < len(stream):
        return stream[cycle]
    return (0, 0, 0)


def window_records(stream, start):
    records = []
    for cycle in range(start, start + FRAME):
        _, valid, record = stream_at(stream, cycle)
        if valid and len(records) < NUM_SLOT:
            records.append(record)
    return records


def ideal_window(stream, base, phase, index):
    # Window contents as any correctly locked feeder stores them, independent of the run start.
    if index < 0:
        return []
    start = base + FRAME * index + phase
    if not stream_at(stream, start)[0]:
        return []
    return window_records(stream, start)


# FEEDER
def feed(stream, start, stop):
    # The run starts at port cycle start (T0), and from port cycle stop on the feeder accepts nothing.
    events = []
    lock = None
    for cycle in range(start, stop):
        if stream_at(stream, cycle)[0]:
            lock = cycle
            break
        if cycle == start + FRAME - 1:
            events.append((cycle, MARKER_ERROR))
    if lock is None:
        return {}, events, None

    first_slot = (lock - start) // FRAME
    windows = {}
    index = 0
    while lock + FRAME * index < stop:
        window_start = lock + FRAME * index
        window_end = min(window_start + FRAME, stop)
        if stream_at(stream, window_start)[0]:
            records = []
            for cycle in range(window_start, window_end):
                _, valid, record = stream_at(stream, cycle)
                if not valid:
                    continue
                if len(records) < NUM_SLOT:
                    records.append(record)
                else:
                    events.append((cycle, OVERFLOW_ERROR))
        else:
            records = []
            events.append((window_start, MARKER_ERROR))
        for cycle in range(window_start + 1, window_end):
            if stream_at(stream, cycle)[0]:
                events.append((cycle, MARKER_ERROR))
        windows[first_slot + index] = records
        index += 1
    return windows, events, lock


def smallest_safe_offset(phase):
    return 1 if phase == 0 else 2


# RUN SEGMENT
def run_segment(streams, start, frames, ref_class, offsets, configs_for, sat):
    # The run starts on the reference marker at port cycle start and stops after the given number of frames.
    # configs_for(n) gives the eight tile configurations applied to output crossing n.
    if not stream_at(streams[ref_class], start)[0]:
        raise ValueError("the run must start on a reference marker")
    stop = start + FRAME_START + FRAME * frames
    outputs = []
    events = []
    windows = []
    for cls in range(NUM_CLASS):
        link_windows, link_events, lock = feed(streams[cls], start, stop)
        if lock is not None:
            phase = (lock - start) % FRAME
            if offsets[cls] < smallest_safe_offset(phase):
                raise ValueError(f"offset {offsets[cls]} of class {CLASS_NAMES[cls]} is below the safe value")
        windows.append(link_windows)
        events.extend((cycle, kind, cls) for cycle, kind in link_events)

    for crossing in range(frames):
        lists = []
        for cls in range(NUM_CLASS):
            slot = crossing - offsets[cls]
            lists.append(list(windows[cls].get(slot, [])) if slot >= 0 else [])
        outputs.append(process_crossing(configs_for(crossing), lists, sat))
    events.sort()
    return outputs, events


def error_bits(events):
    bits = 0
    for _, kind, cls in events:
        bits |= 1 << ((8 if kind == MARKER_ERROR else 12) + cls)
    return bits


# EXPECTATION TABLES
def expected_crossing(streams, base, phases, offsets, configs, sat, reference, startup=None):
    # startup = n gives the start-up variant for output n, where classes with offset > n are empty.
    lists = []
    for cls in range(NUM_CLASS):
        if startup is not None and offsets[cls] > startup:
            lists.append([])
        else:
            lists.append(ideal_window(streams[cls], base, phases[cls], reference - offsets[cls]))
    return process_crossing(configs, lists, sat)
