"""Bit-accurate model of the basis-weight processor"""

import argparse
import sys

PAIRS = 512
COLUMNS = 1024
ZONES = 32
LABELS = 64
MAX_RUNS = 12
READY_DELAY = 450
ALARM_HOLD = 16

AREA_MAX = (1 << 14) - 1
DEFICIT_MAX = (1 << 18) - 1
COUNT_MAX = (1 << 16) - 1

OP_CAL = 1
OP_LOG = 2
OP_REG = 3
OP_READBACK = 4

REG_THRESHOLD = 0x00
REG_FORM_K = 0x01
REG_LINE_CYCLES = 0x08
REG_LINE_CYCLES_MAX = 0x09
REG_STATUS = 0x0A
REG_UNTRACKED_RUNS = 0x0B
REG_NO_LABEL_RUNS = 0x0C
REG_FREE_LABELS = 0x0D
REG_LINE_COUNT = 0x0E
REG_ZONE_START = 0x20

STIM_DATA = (1 << 24) - 1
STIM_TAG = 1 << 24
STIM_LVAL = 1 << 25
STIM_RESET = 1 << 26
STIM_END = 1 << 27


def convert(x, dark, gain, base, slope):
    """Return the basis weight of one 12-bit pixel."""
    d = max(0, x - dark)
    t = min(0xFFFF, (d * gain) >> 8)
    i = t >> 8
    f = t & 0xFF
    w = base[i] + ((slope[i] * f) >> 8)
    return min(0xFFFF, max(0, w))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def zone_map(zone_start):
    """Return the zone of every pair, None where no zone starts at or below it."""
    zones = []
    for pair in range(PAIRS):
        zone = None
        for z in range(ZONES):
            if zone_start[z] <= pair:
                zone = z
        zones.append(zone)
    return zones


def record_value(left, right, first_line, area, deficit):
    return (left
            | right << 10
            | (first_line & 0xFFF) << 20
            | min(area, AREA_MAX) << 32
            | min(deficit, DEFICIT_MAX) << 46)


def record_packet(last_line, value):
    words = [0x2000 | (last_line & 0xFFF)]
    for shift in (0, 16, 32, 48):
        words.append((value >> shift) & 0xFFFF)
    return words


def runs_of(flags):
    """Group thin windows of one line into runs (left, right, area, deficit).

    flags maps window column to its deficit, None where not thin."""
    runs = []
    start = None
    for column in range(COLUMNS + 1):
        deficit = flags[column] if column < COLUMNS else None
        if deficit is not None:
            if start is None:
                start = column
                total = 0
            total += deficit
        elif start is not None:
            runs.append((start, column - 1, column - start, total))
            start = None
    return runs


class Component:
    def __init__(self, first_line):
        self.parent = self
        self.first_line = first_line
        self.left = COLUMNS
        self.right = -1
        self.area = 0
        self.deficit = 0

    def root(self):
        node = self
        while node.parent is not node:
            node = node.parent
        self.parent = node
        return node

    def add_run(self, left, right, area, deficit):
        self.left = min(self.left, left)
        self.right = max(self.right, right)
        self.area += area
        self.deficit += deficit

    def absorb(self, other):
        self.first_line = min(self.first_line, other.first_line)
        self.left = min(self.left, other.left)
        self.right = max(self.right, other.right)
        self.area += other.area
        self.deficit += other.deficit
        other.parent = self

    def value(self):
        return record_value(self.left, self.right, self.first_line,
                            self.area, self.deficit)


class Labeler:
    """Connected components of thin runs, one line at a time.

    Area and deficit are kept exact and saturated when the record is made,
    which equals saturating every addition because all terms are positive."""

    def __init__(self, max_runs=MAX_RUNS):
        self.max_runs = max_runs
        self.previous = []
        self.untracked = 0

    def line(self, line_index, runs):
        """Add one line's runs and return the records that close at it."""
        tracked = runs[:self.max_runs]
        self.untracked = min(COUNT_MAX,
                             self.untracked + len(runs) - len(tracked))

        # Join each run to the runs above it
        current = []
        for left, right, area, deficit in tracked:
            component = None
            for above_left, above_right, above in self.previous:
                if left <= above_right + 1 and above_left <= right + 1:
                    other = above.root()
                    if component is None:
                        component = other
                    elif other is not component:
                        if other.first_line < component.first_line:
                            other, component = component, other
                        component.absorb(other)
            if component is None:
                component = Component(line_index)
            component.add_run(left, right, area, deficit)
            current.append((left, right, component))

        # Close components that did not continue
        alive = {id(component.root()) for _, _, component in current}
        closed = {}
        for _, _, above in self.previous:
            root = above.root()
            if id(root) not in alive:
                closed[id(root)] = root
        self.previous = current
        return sorted(component.value() for component in closed.values())

    def open_components(self):
        return len({id(component.root()) for _, _, component in self.previous})


class Chip:
    """Whole chip from the pixel port words to the output packets.

    run() takes stim words as defined for stim.hex. Each reset release,
    and word 0 when the stim does not begin in reset, is followed by
    ready_delay dropped words."""

    def __init__(self, max_runs=MAX_RUNS, ready_delay=READY_DELAY):
        self.max_runs = max_runs
        self.ready_delay = ready_delay
        self.zone_packets = []
        self.record_groups = []
        self.readback_packets = []
        self.alarms = []
        self.events = []
        self.line_ends = []
        self.ready = None
        self.resets = []
        self.in_reset = True
        self.reset_state()

    def reset_state(self):
        self.front = "reset"
        self.cal = [(0, 0, 0, 0)] * PAIRS
        self.base = [0] * 256
        self.slope = [0] * 256
        self.history = [[0] * 8 for _ in range(COLUMNS)]
        self.sum = [0] * COLUMNS
        self.square = [0] * COLUMNS
        self.threshold = 0
        self.form_k = 0xFFFFFF
        self.zone_start = [16 * z for z in range(ZONES)]
        self.line_cycles = 0
        self.line_cycles_max = 0
        self.line_index = 0
        self.labeler = Labeler(self.max_runs)
        self.in_line = False
        self.line_done = False
        self.in_packet = False
        self.active_threshold = 0
        self.active_form_k = 0xFFFFFF
        self.active_zones = zone_map(self.zone_start)
        self.poor_count = [0] * ZONES

    # Stream

    def run(self, words):
        for index, word in enumerate(words):
            self.step(index, word)
        return self

    def step(self, index, word):
        if word & STIM_RESET:
            if not self.in_reset:
                self.resets.append(index)
            self.in_reset = True
            self.reset_state()
            return
        if self.in_reset:
            self.in_reset = False
            self.ready = index + self.ready_delay

        lval = bool(word & STIM_LVAL)
        tag = bool(word & STIM_TAG)
        data = word & STIM_DATA

        # Drop words until ready, then until an idle word
        if self.front == "reset":
            if self.ready is None or index < self.ready:
                return
            self.front = "wait_idle"
        if self.front == "wait_idle":
            if not lval and not tag:
                self.front = "run"
            return

        if lval:
            if self.in_packet:
                self.end_packet()
            self.pair(index, data)
            return
        if self.in_line:
            if not self.line_done:
                self.end_line(index - 1)
            self.in_line = False
        if tag:
            self.packet_word(index, data)
        elif self.in_packet:
            self.end_packet()

    # Lines

    def start_line(self):
        self.in_line = True
        self.line_done = False
        self.pair_count = 0
        self.active_threshold = self.threshold
        self.active_form_k = self.form_k
        if self.line_index % 8 == 0:
            self.active_zones = zone_map(self.zone_start)
            self.poor_count = [0] * ZONES
        self.flags = [None] * COLUMNS

    def pair(self, index, data):
        if not self.in_line:
            self.start_line()
        if self.line_done:
            return
        p = self.pair_count
        self.pair_count += 1

        # Convert and update both columns
        dark_even, dark_odd, gain_even, gain_odd = self.cal[p]
        lanes = ((data & 0xFFF, dark_even, gain_even),
                 ((data >> 12) & 0xFFF, dark_odd, gain_odd))
        for lane, (x, dark, gain) in enumerate(lanes):
            column = 2 * p + lane
            weight = convert(x, dark, gain, self.base, self.slope)
            slot = self.line_index & 7
            old = self.history[column][slot]
            self.history[column][slot] = weight
            self.sum[column] += weight - old
            self.square[column] += weight * weight - old * old

        # Evaluate the two windows that this pair completes
        if self.line_index >= 7:
            limit = 64 * self.active_threshold
            thin_here = False
            for column in (2 * p, 2 * p + 1):
                if column < 7:
                    continue
                s = sum(self.sum[column - 7:column + 1])
                q = sum(self.square[column - 7:column + 1])
                if s < limit:
                    self.flags[column] = (limit - s) >> 8
                    thin_here = True
                m = s >> 6
                ms = q >> 6
                v = max(0, ms - m * m)
                a = (m * m) >> 16
                if v > self.active_form_k * a:
                    zone = self.active_zones[p]
                    if zone is not None:
                        self.poor_count[zone] += 1
            if thin_here:
                self.alarms.append(index)

        if self.pair_count == PAIRS:
            self.end_line(index)
            self.line_done = True

    def end_line(self, index):
        count = self.pair_count
        self.line_cycles = count
        self.line_cycles_max = max(self.line_cycles_max, count)

        # Label the runs and collect closed records
        runs = runs_of(self.flags)
        closed = self.labeler.line(self.line_index, runs)
        tracked = min(len(runs), self.max_runs)
        self.line_ends.append((index, self.line_index, tracked, len(runs)))
        if closed:
            last_line = self.line_index - 1
            packets = [record_packet(last_line, value) for value in closed]
            self.record_groups.append((self.line_index, packets))
            for packet in packets:
                self.events.append(("record", index, packet))

        # Report the zones after the block's last line
        if self.line_index % 8 == 7:
            block = (self.line_index >> 3) & 0xFFF
            means = []
            for z in range(ZONES):
                pairs = [p for p in range(count) if self.active_zones[p] == z]
                total = sum(self.sum[2 * p] + self.sum[2 * p + 1]
                            for p in pairs)
                means.append(total // (16 * len(pairs)) if pairs else 0)
            packet = [0x1000 | block] + means + list(self.poor_count)
            self.zone_packets.append(packet)
            self.events.append(("zone", index, packet))

        self.line_index += 1

    # Packets

    def packet_word(self, index, data):
        if not self.in_packet:
            self.in_packet = True
            self.op = (data >> 20) & 0xF
            self.payload = []
            if self.op == OP_CAL:
                self.address = data & 0x1FF
            elif self.op == OP_LOG:
                self.address = data & 0xFF
            elif self.op in (OP_REG, OP_READBACK):
                self.address = data & 0x3F
            if self.op == OP_READBACK:
                value = self.read_register(self.address)
                packet = [0x3000 | self.address, value & 0xFFFF,
                          (value >> 16) & 0xFF]
                self.readback_packets.append(packet)
                self.events.append(("readback", index, packet))
            return

        # Assemble entries and write each one when complete
        self.payload.append(data)
        if self.op == OP_CAL and len(self.payload) == 3:
            word0, word1, word2 = self.payload
            self.cal[self.address] = (word0 & 0xFFF, (word0 >> 12) & 0xFFF,
                                      word1 & 0xFFFF, word2 & 0xFFFF)
            self.address = (self.address + 1) & 0x1FF
            self.payload = []
        elif self.op == OP_LOG and len(self.payload) == 2:
            self.base[self.address] = self.payload[0] & 0xFFFF
            self.slope[self.address] = signed16(self.payload[1])
            self.address = (self.address + 1) & 0xFF
            self.payload = []
        elif self.op == OP_REG:
            self.write_register(self.address, data)
            self.address = (self.address + 1) & 0x3F
            self.payload = []

    def end_packet(self):
        self.in_packet = False
        self.payload = []

    # Registers

    def write_register(self, address, data):
        if address == REG_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == REG_FORM_K:
            self.form_k = data & 0xFFFFFF
        elif address >= REG_ZONE_START:
            self.zone_start[address - REG_ZONE_START] = data & 0x1FF

    def read_register(self, address):
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_FORM_K:
            return self.form_k
        if address == REG_LINE_CYCLES:
            return self.line_cycles
        if address == REG_LINE_CYCLES_MAX:
            return self.line_cycles_max
        if address == REG_STATUS:
            return 0
        if address == REG_UNTRACKED_RUNS:
            return self.labeler.untracked
        if address == REG_NO_LABEL_RUNS:
            return 0
        if address == REG_FREE_LABELS:
            return self.free_labels()
        if address == REG_LINE_COUNT:
            return self.line_index & 0xFFFF
        if address >= REG_ZONE_START:
            return self.zone_start[address - REG_ZONE_START]
        return 0

    def free_labels(self):
        """Free labels once lines have stopped and every record was sent.

        Open components keep their labels, so a read in blanking sees 64 less
        the components with a run in the last line. While records wait for
        the port the chip reads lower, so cases read it only after a drain."""
        return LABELS - self.labeler.open_components()

    # Results

    def status(self):
        names = {
            "THRESHOLD": REG_THRESHOLD,
            "FORM_K": REG_FORM_K,
            "LINE_CYCLES": REG_LINE_CYCLES,
            "LINE_CYCLES_MAX": REG_LINE_CYCLES_MAX,
            "STATUS": REG_STATUS,
            "UNTRACKED_RUNS": REG_UNTRACKED_RUNS,
            "NO_LABEL_RUNS": REG_NO_LABEL_RUNS,
            "FREE_LABELS": REG_FREE_LABELS,
            "LINE_COUNT": REG_LINE_COUNT,
        }
        return {name: self.read_register(address)
                for name, address in names.items()}

    def zone_words(self):
        return [word for packet in self.zone_packets for word in packet]

    def record_words(self):
        return [word for _, packets in self.record_groups
                for packet in packets for word in packet]

    def readback_words(self):
        return [word for packet in self.readback_packets for word in packet]


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stim", help="stim.hex of a case")
    parser.add_argument("--max-runs", type=int, default=MAX_RUNS)
    args = parser.parse_args()

    words = read_hex(args.stim)
    if words and words[-1] & STIM_END:
        words = words[:-1]
    chip = Chip(max_runs=args.max_runs).run(words)

    print(f"stim words {len(words)}")
    print(f"zone packets {len(chip.zone_packets)}")
    print(f"record packets {sum(len(g[1]) for g in chip.record_groups)}")
    print(f"readback packets {len(chip.readback_packets)}")
    print(f"alarm pairs {len(chip.alarms)}")
    for name, value in chip.status().items():
        print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
