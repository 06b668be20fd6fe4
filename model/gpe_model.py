# ==========================================================================
# gpe_model.py    Transaction-level reference model
# ==========================================================================

LANES = 8
FRAMES = 64
RECORDS = 1024

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

PULSE = 0
VIRTUAL_Z = 1
FREQ_SET = 2
TWO_QUBIT = 3

# AXI offsets of the counters
ERR_FIELD = 0x0010
ERR_SAME_FRAME = 0x0014
ERR_ORDER = 0x0018
GATE_COUNT = 0x001C
DROP_COUNT = [0x0020 + 4 * lane for lane in range(LANES)]
COUNTERS = [ERR_FIELD, ERR_SAME_FRAME, ERR_ORDER, GATE_COUNT] + DROP_COUNT


# --------------------------------------------------------------------------
# Word packing
# --------------------------------------------------------------------------

def gate_word(gate_type, qubit, angle, start, reserved=0):
    return ((reserved & 0x3F) << 90 | (gate_type & 0x7) << 87 | (qubit & 0x7F) << 80
            | (angle & MASK32) << 48 | (start & MASK48))


def split_gate(word):
    return {
        "reserved": word >> 90 & 0x3F,
        "gate_type": word >> 87 & 0x7,
        "qubit": word >> 80 & 0x7F,
        "angle": word >> 48 & MASK32,
        "start": word & MASK48,
    }


def record_word(action, envelope, amplitude, duration, frame, offset):
    return ((action & 0x3) << 62 | (envelope & 0xFF) << 54 | (amplitude & 0xFFFF) << 38
            | (duration & 0xFFFF) << 22 | (frame & 0x3F) << 16 | (offset & 0xFFFF))


def split_record(word):
    return {
        "action": word >> 62 & 0x3,
        "envelope": word >> 54 & 0xFF,
        "amplitude": signed(word >> 38 & 0xFFFF, 16),
        "duration": word >> 22 & 0xFFFF,
        "frame": word >> 16 & 0x3F,
        "offset": word & 0xFFFF,
    }


def frame_word(frequency, phase):
    return (frequency & MASK32) << 32 | (phase & MASK32)


def pulse_word(start, phase, amplitude, envelope, duration):
    return ((start & MASK48) << 64 | (phase & 0xFFFFFF) << 40 | (amplitude & 0xFFFF) << 24
            | (envelope & 0xFF) << 16 | (duration & 0xFFFF))


def split_pulse(word):
    return {
        "start": word >> 64 & MASK48,
        "phase": word >> 40 & 0xFFFFFF,
        "amplitude": signed(word >> 24 & 0xFFFF, 16),
        "envelope": word >> 16 & 0xFF,
        "duration": word & 0xFFFF,
    }


def record_index(qubit, gate_type):
    return (qubit & 0x7F) << 3 | (gate_type & 0x7)


def frame_address(lane, frame):
    return (lane & 0x7) << 6 | (frame & 0x3F)


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def earlier(a, b):
    """True when start a is earlier than start b, modulo 2^48."""
    return 1 <= ((b - a) & MASK48) < (1 << 47)


def scale_amplitude(amplitude, angle):
    # Python's >> on a negative int is arithmetic, as in the lane
    product = signed(amplitude, 16) * signed(angle, 32)
    rounded = (product + (1 << 29)) >> 30
    return max(-32768, min(32767, rounded))


def pulse_phase(frequency, phase, start, offset):
    phase32 = (frequency * (start & MASK32) + phase + (offset << 16)) & MASK32
    return phase32 >> 8


# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------

class Engine:
    def __init__(self):
        self.calibration = {}
        self.frames = {}
        self.pulses = [[] for _ in range(LANES)]
        self.reset_core()

    def reset_core(self):
        self.counters = {offset: 0 for offset in COUNTERS}
        self.highest = None

    # Loads
    def load_calibration(self, index, word):
        self.calibration[index & (RECORDS - 1)] = word & ((1 << 64) - 1)

    def load_frame(self, address, word):
        self.frames[address & 0x1FF] = word & ((1 << 64) - 1)

    def read_frame(self, lane, frame):
        word = self.frames[frame_address(lane, frame)]
        return word >> 32, word & MASK32

    def write_frame(self, lane, frame, frequency, phase):
        self.frames[frame_address(lane, frame)] = frame_word(frequency, phase)

    def count(self, offset):
        self.counters[offset] = (self.counters[offset] + 1) & MASK32

    # Gate bus
    def gate(self, word):
        fields = split_gate(word)
        start = fields["start"]
        angle = fields["angle"]
        self.count(GATE_COUNT)

        if fields["reserved"]:
            self.count(ERR_FIELD)
            return

        # The first gate after a core reset is never an order error
        out_of_order = self.highest is not None and earlier(start, self.highest)
        if out_of_order:
            self.count(ERR_ORDER)
        else:
            self.highest = start

        record = split_record(self.calibration[record_index(fields["qubit"], fields["gate_type"])])
        lane = fields["qubit"] >> 4
        frame = record["frame"]
        action = record["action"]

        if action == PULSE:
            frequency, phase = self.read_frame(lane, frame)
            command = pulse_word(start,
                                 pulse_phase(frequency, phase, start, record["offset"]),
                                 scale_amplitude(record["amplitude"], angle),
                                 record["envelope"], record["duration"])
            self.emit(lane, command, out_of_order)
            return

        if action == VIRTUAL_Z:
            frequency, phase = self.read_frame(lane, frame)
            self.write_frame(lane, frame, frequency, phase + angle)
            return

        if action == FREQ_SET:
            frequency, phase = self.read_frame(lane, frame)
            phase += (frequency - angle) * (start & MASK32)
            self.write_frame(lane, frame, angle, phase)
            return

        # Two-qubit: angle carries frame B and its increment
        lane_b = angle >> 29 & 0x7
        frame_b = angle >> 23 & 0x3F
        increment_b = (angle & 0x7FFFFF) << 9
        if (lane_b, frame_b) == (lane, frame):
            self.count(ERR_SAME_FRAME)
            return

        frequency, phase = self.read_frame(lane, frame)
        command = pulse_word(start, pulse_phase(frequency, phase, start, 0),
                             record["amplitude"], record["envelope"], record["duration"])
        self.emit(lane, command, out_of_order)
        self.write_frame(lane, frame, frequency, phase + (record["offset"] << 16))
        frequency_b, phase_b = self.read_frame(lane_b, frame_b)
        self.write_frame(lane_b, frame_b, frequency_b, phase_b + increment_b)

    # In-order pulses leave in program order. A pulse of an out-of-order gate
    # is flagged, because its place depends on the release time it meets.
    def emit(self, lane, command, out_of_order):
        self.pulses[lane].append((command, out_of_order))
