#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py    Testbench vectors from the reference model
# ==========================================================================
#
# Every case NAME has four files in tests/cases/, each readable by $readmemh
# into an array of fixed-width words. Each file opens with a comment line
# naming this generator. A word whose kind nibble is 0 ends the file.
#
# NAME.stim.hex     128-bit words, one per stimulus line, in program order
#   [127:124]  kind   1 gate, 2 calibration load, 3 frame load, 4 drain
#   [111:96]   gap    clk_core cycles with gate_valid low before the line
#   [95:0]     gate   gate_data for kind 1
#   [79:64]    addr   LOAD_ADDR for kinds 2 and 3
#   [63:0]     word   LOAD_DATA_HI and LOAD_DATA_LO for kinds 2 and 3
#   [95:0]     counts for kind 4, lane i at [12i+11:12i]
#
#   A gate is held on the bus until gate_ready. A load is written over AXI
#   after the gap (LOAD_DATA_LO, LOAD_DATA_HI, LOAD_ADDR, then LOAD_CMD 1
#   or 2), and the next line waits for the B response of LOAD_CMD. A drain
#   waits until every lane i has delivered at least counts[i] pulses in
#   total, and fails if that takes more than gap clk_core cycles.
#
# NAME.expect.hex   128-bit words, results once the stimulus has drained
#   [127:124]  kind   1 pulse, 2 counter, 3 frame word
#   pulse:   [120] order free, [114:112] lane, [111:0] pulse command
#   counter: [111:96] AXI register offset, [31:0] value
#   frame:   [104:96] {lane, frame}, [63:0] frame store word
#
#   Pulses are listed lane by lane in delivery order. Pulses with equal
#   start times may leave in either order. A pulse with the order-free bit
#   comes from a gate counted in ERR_ORDER and may leave anywhere in its
#   lane. Frame words cover every frame that the case preloads, and can be
#   read from the frame store models after the drain.
#
# NAME.calib.hex, NAME.frame.hex   80-bit preload words
#   [79:76]  kind 1 entry
#   [75:64]  record index, or {lane, frame}
#   [63:0]   record or frame word
#
#   Only the records and frames that the case reads are listed, and every
#   one of them is, so the rest of each memory can be left unloaded. The
#   testbench loads them over AXI after reset, before the stimulus.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gpe_model as gm  # noqa: E402

COMMAND = "make cases (python3 model/gen_cases.py)"

GATE, CALIB_LOAD, FRAME_LOAD, DRAIN = 1, 2, 3, 4
EXPECT_PULSE, EXPECT_COUNTER, EXPECT_FRAME = 1, 2, 3

# Gate spacing that keeps a frame loop of 10 cycles out of the way
FRAME_SPACING = 12
LANE_SPACING = 2

HOLD_DEPTH = 8
QUEUE_DEPTH = 16

ONE = 1 << 30


# --------------------------------------------------------------------------
# Case builder
# --------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed=0):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = gm.Engine()
        self.calib_preload = {}
        self.frame_preload = {}
        self.stimulus = []
        self.delivered = [0] * gm.LANES

    # Preload
    def record(self, qubit, gate_type, action, frame, amplitude=None, offset=None,
               envelope=None, duration=None):
        rng = self.rng
        word = gm.record_word(
            action,
            rng.randrange(256) if envelope is None else envelope,
            rng.randrange(-20000, 20000) if amplitude is None else amplitude,
            rng.randrange(16, 400) if duration is None else duration,
            frame,
            rng.randrange(1 << 16) if offset is None else offset)
        index = gm.record_index(qubit, gate_type)
        self.calib_preload[index] = word
        self.engine.load_calibration(index, word)
        self.frame(qubit >> 4, frame)
        return index

    def frame(self, lane, frame, word=None):
        address = gm.frame_address(lane, frame)
        if address in self.frame_preload and word is None:
            return
        if word is None:
            word = gm.frame_word(self.rng.randrange(1 << 32), self.rng.randrange(1 << 32))
        self.frame_preload[address] = word
        self.engine.load_frame(address, word)

    # Stimulus
    def gate(self, gate_type, qubit, angle, start, gap=0, reserved=0):
        word = gm.gate_word(gate_type, qubit, angle, start, reserved)
        index = gm.record_index(qubit, gate_type)
        if gm.split_record(self.engine.calibration[index])["action"] == gm.TWO_QUBIT:
            self.frame(angle >> 29 & 7, angle >> 23 & 63)
        self.stimulus.append((GATE, gap, word))
        self.engine.gate(word)

    def load_calibration(self, qubit, gate_type, action, frame, gap=0, **fields):
        self.frame(qubit >> 4, frame)
        rng = self.rng
        word = gm.record_word(action, fields.get("envelope", rng.randrange(256)),
                              fields.get("amplitude", rng.randrange(-32768, 32768)),
                              fields.get("duration", rng.randrange(16, 400)), frame,
                              fields.get("offset", rng.randrange(1 << 16)))
        index = gm.record_index(qubit, gate_type)
        self.stimulus.append((CALIB_LOAD, gap, index << 64 | word))
        self.engine.load_calibration(index, word)

    def load_frame(self, lane, frame, word, gap=0):
        self.frame(lane, frame)
        address = gm.frame_address(lane, frame)
        self.stimulus.append((FRAME_LOAD, gap, address << 64 | word))
        self.engine.load_frame(address, word)

    def drain(self, limit):
        counts = 0
        for lane in range(gm.LANES):
            counts |= len(self.engine.pulses[lane]) << (12 * lane)
        self.stimulus.append((DRAIN, limit, counts))

    # Output
    def write(self, directory):
        header = "// Generated by %s, case %s; do not edit\n" % (COMMAND, self.name)

        lines = ["%032x" % (kind << 124 | gap << 96 | data) for kind, gap, data in self.stimulus]
        write_words(directory / (self.name + ".stim.hex"), header, lines, 32)

        lines = []
        for lane in range(gm.LANES):
            for command, free in self.engine.pulses[lane]:
                lines.append("%032x" % (EXPECT_PULSE << 124 | int(free) << 120
                                        | lane << 112 | command))
        for offset in gm.COUNTERS:
            lines.append("%032x" % (EXPECT_COUNTER << 124 | offset << 96
                                    | self.engine.counters[offset]))
        for address in sorted(self.frame_preload):
            lines.append("%032x" % (EXPECT_FRAME << 124 | address << 96
                                    | self.engine.frames[address]))
        write_words(directory / (self.name + ".expect.hex"), header, lines, 32)

        for suffix, preload in (("calib", self.calib_preload), ("frame", self.frame_preload)):
            lines = ["%020x" % (1 << 76 | address << 64 | preload[address])
                     for address in sorted(preload)]
            write_words(directory / ("%s.%s.hex" % (self.name, suffix)), header, lines, 20)


def write_words(path, header, lines, digits):
    with open(path, "w") as handle:
        handle.write(header)
        for line in lines:
            handle.write(line + "\n")
        handle.write("0" * digits + "\n")


def two_qubit_angle(lane_b, frame_b, increment):
    return (lane_b & 7) << 29 | (frame_b & 63) << 23 | (increment & 0x7FFFFF)


def random_angle(rng):
    # Mostly inside [-1, 1], with rounding ties and the saturating end of the range
    choice = rng.random()
    if choice < 0.6:
        return rng.randrange(-ONE, ONE + 1) & gm.MASK32
    if choice < 0.8:
        return rng.choice([ONE, ONE >> 1, -ONE, -(ONE >> 1), 1 << 31, ONE + (ONE >> 1),
                           (ONE >> 1) + 1, 3]) & gm.MASK32
    return rng.randrange(1 << 32)


# --------------------------------------------------------------------------
# workload
# --------------------------------------------------------------------------

def case_workload(gates=3000):
    case = Case("workload", seed=900)
    rng = case.rng

    # Four qubits per lane with two frames each
    qubits = [lane * 16 + j for lane in range(gm.LANES) for j in range(4)]
    frames = {}
    for qubit in qubits:
        lane = qubit >> 4
        f0, f1 = 2 * (qubit & 15), 2 * (qubit & 15) + 1
        frames[qubit] = (f0, f1)
        case.record(qubit, 0, gm.PULSE, f0)
        case.record(qubit, 1, gm.PULSE, f1)
        case.record(qubit, 2, gm.VIRTUAL_Z, f0)
        case.record(qubit, 3, gm.VIRTUAL_Z, f1)
        case.record(qubit, 4, gm.FREQ_SET, f0)
        case.record(qubit, 5, gm.TWO_QUBIT, f0)
    all_frames = [(q >> 4, f) for q in qubits for f in frames[q]]

    last_write = {}
    last_pulse = {}
    start = 0x0000_1000_0000
    weights = [(0, 35), (1, 15), (2, 15), (3, 10), (4, 8), (5, 17)]
    types = [t for t, w in weights for _ in range(w)]

    def free(slot, key):
        return slot - last_write.get(key, -FRAME_SPACING) >= FRAME_SPACING

    for slot in range(gates):
        start += rng.randint(1, 4)
        while True:
            qubit = rng.choice(qubits)
            gate_type = rng.choice(types)
            lane = qubit >> 4
            frame = frames[qubit][gate_type & 1] if gate_type < 4 else frames[qubit][0]
            if not free(slot, (lane, frame)):
                continue
            pulse_bearing = gate_type in (0, 1, 5)
            if pulse_bearing and slot - last_pulse.get(lane, -LANE_SPACING) < LANE_SPACING:
                continue
            if gate_type == 5:
                lane_b, frame_b = rng.choice(all_frames)
                if lane_b == lane or not free(slot, (lane_b, frame_b)):
                    continue
                angle = two_qubit_angle(lane_b, frame_b, rng.randrange(1 << 23))
                last_write[(lane_b, frame_b)] = slot
            elif gate_type in (0, 1):
                angle = random_angle(rng)
            else:
                angle = rng.randrange(1 << 32)
            break

        if gate_type >= 2:
            last_write[(lane, frame)] = slot
        if pulse_bearing:
            last_pulse[lane] = slot
        case.gate(gate_type, qubit, angle, start)

    assert all(len(case.engine.pulses[lane]) > 0 for lane in range(gm.LANES))
    return case


# --------------------------------------------------------------------------
# random
# --------------------------------------------------------------------------

def case_random(seed=1, items=400):
    case = Case("random", seed=seed)
    rng = case.rng

    # Two qubits per lane, two frames each, every gate type in use
    qubits = [lane * 16 + j for lane in range(gm.LANES) for j in range(2)]
    actions = [gm.PULSE, gm.PULSE, gm.VIRTUAL_Z, gm.VIRTUAL_Z, gm.FREQ_SET, gm.FREQ_SET,
               gm.TWO_QUBIT, gm.TWO_QUBIT]
    frames = {q: (4 * (q & 15), 4 * (q & 15) + 1) for q in qubits}
    for qubit in qubits:
        for gate_type, action in enumerate(actions):
            case.record(qubit, gate_type, action, frames[qubit][gate_type & 1])
    all_frames = [(q >> 4, f) for q in qubits for f in frames[q]]

    # Start near the top so the case wraps through zero
    start = (1 << 48) - 1500
    for _ in range(items):
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 6)
        choice = rng.random()

        if choice < 0.03:
            qubit = rng.choice(qubits)
            case.load_calibration(qubit, rng.randrange(8), rng.randrange(4),
                                  rng.choice(frames[qubit]), gap=gap)
            continue
        if choice < 0.06:
            lane, frame = rng.choice(all_frames)
            case.load_frame(lane, frame, rng.randrange(1 << 64), gap=gap)
            continue

        qubit = rng.choice(qubits)
        gate_type = rng.randrange(8)
        reserved = rng.randrange(1, 64) if choice < 0.09 else 0
        if choice < 0.14 and case.engine.highest is not None:
            gate_start = (case.engine.highest - rng.randint(1, 600)) & gm.MASK48
        else:
            start = (start + rng.choice([0, 0, 1, 2, 3, 5, 9, 17])) & gm.MASK48
            gate_start = start

        lane = qubit >> 4
        if rng.random() < 0.5:
            angle = random_angle(rng)
        else:
            # Angle doubling as a two-qubit operand, same frame now and then
            if rng.random() < 0.1:
                lane_b, frame_b = lane, frames[qubit][gate_type & 1]
            else:
                lane_b, frame_b = rng.choice(all_frames)
            angle = two_qubit_angle(lane_b, frame_b, rng.randrange(1 << 23))
        case.gate(gate_type, qubit, angle, gate_start, gap=gap, reserved=reserved)

    return case


# --------------------------------------------------------------------------
# ordering
# --------------------------------------------------------------------------

def case_ordering():
    case = Case("ordering", seed=3)
    limit = 400

    # Records: PULSE 0, VIRTUAL_Z 1, FREQ_SET 2, TWO_QUBIT 3, PULSE on a second frame 4
    qubits = [0, 1, 16, 32, 33, 48, 64, 65, 80, 96, 112]
    for qubit in qubits:
        f0 = 4 * (qubit & 15)
        case.record(qubit, 0, gm.PULSE, f0)
        case.record(qubit, 1, gm.VIRTUAL_Z, f0)
        case.record(qubit, 2, gm.FREQ_SET, f0)
        case.record(qubit, 3, gm.TWO_QUBIT, f0, amplitude=-23170)
        case.record(qubit, 4, gm.PULSE, f0 + 1)

    # release_behind_held_pulse
    case.gate(1, 0, 0x1234_5678, 1000)
    case.gate(0, 0, ONE, 1000)
    case.gate(0, 16, ONE, 1020)
    case.drain(limit)

    # held_frame_order
    case.gate(1, 32, 0x0100_0000, 1100, gap=20)
    case.gate(0, 32, ONE >> 1, 1100)
    case.gate(1, 32, 0x0200_0000, 1100)
    case.gate(4, 32, ONE, 1100)
    case.gate(0, 33, -ONE, 1100)
    case.gate(0, 32, ONE, 1101)
    case.drain(limit)

    # freq_set_then_pulse
    case.gate(2, 48, 0x0123_4567, 1200, gap=20)
    case.gate(0, 48, ONE, 1210)
    case.gate(2, 48, 0x7654_3210, 1220)
    case.gate(0, 48, ONE, 1230)
    case.drain(limit)

    # two_qubit_two_lanes
    frame_b = 4 * (80 & 15)
    case.gate(3, 64, two_qubit_angle(5, frame_b, 0x12_3456), 1300, gap=20)
    case.gate(0, 64, ONE, 1300)
    case.gate(0, 80, ONE, 1300)
    case.gate(3, 80, two_qubit_angle(4, 0, 0x7F_FFFF), 1301)
    case.gate(0, 64, ONE, 1302)
    case.gate(0, 80, ONE, 1302)
    case.drain(limit)

    # two_qubit_one_lane
    frame_b = 4 * (65 & 15)
    case.gate(3, 64, two_qubit_angle(4, frame_b, 0x00_0001), 1400, gap=20)
    case.gate(0, 65, ONE, 1400)
    case.gate(0, 64, ONE, 1400)
    case.gate(3, 65, two_qubit_angle(4, 0, 0x40_0000), 1401)
    case.gate(0, 64, ONE, 1402)
    case.drain(limit)

    # two_qubit_same_frame
    case.gate(3, 96, two_qubit_angle(6, 0, 0x00_0100), 1500, gap=20)
    case.gate(0, 96, ONE, 1500)
    case.drain(limit)

    # two_qubit_amplitude
    case.gate(3, 112, two_qubit_angle(7, 4, 0x7F_FFFF), 1600, gap=20)
    case.gate(3, 112, two_qubit_angle(0, 4, 0x00_0000), 1601)
    case.drain(limit)

    # held_after_later_accept
    case.gate(1, 0, 0x0800_0000, 1700, gap=20)
    case.gate(0, 0, ONE, 1701)
    case.gate(0, 16, ONE, 1710)
    case.gate(4, 0, ONE, 1710)
    case.drain(limit)

    # hold_queue_full
    case.gate(1, 32, 0x0000_1000, 1800, gap=20)
    for step in range(10):
        case.gate(0, 32, (ONE >> 4) * (step + 1), 1800 + step)
    case.gate(4, 32, ONE, 1810)
    case.drain(limit)

    # pulses_around_write_back
    case.gate(1, 33, 0x0000_0001, 1900, gap=20)
    for step in range(12):
        case.gate(0, 33, ONE, 1901 + step, gap=step % 2)
    case.drain(limit)

    # two_qubit_passes_held_pulse
    case.gate(1, 0, 0x0000_0100, 2000, gap=20)
    case.gate(0, 0, ONE, 2000)
    case.gate(3, 1, two_qubit_angle(1, 0, 0x00_0010), 2001)
    case.drain(limit)

    # writes_two_cycles_apart
    case.gate(1, 0, 0x0000_0010, 2100, gap=20)
    case.gate(0, 16, ONE, 2100)
    case.gate(1, 0, 0x0000_0020, 2100)
    case.gate(0, 0, ONE, 2101)
    case.drain(limit)

    # pulse_passes_two_qubit_hold
    case.gate(3, 1, two_qubit_angle(1, 0, 0x00_0020), 2200, gap=20)
    case.gate(0, 16, ONE, 2200)
    case.gate(0, 0, ONE, 2201)
    case.drain(limit)

    # credits_behind_held_pulse
    case.gate(1, 0, 0x0000_0001, 2300, gap=20)
    case.gate(0, 0, ONE, 2300)
    for _ in range(QUEUE_DEPTH + 1):
        case.gate(0, 1, ONE >> 2, 2301)
    case.drain(limit)

    # load_behind_stalled_gate
    case.gate(1, 32, 0x0000_0001, 2400, gap=20)
    for step in range(HOLD_DEPTH + 2):
        case.gate(0, 32, ONE, 2400 + step)
    case.gate(1, 0, 0x4000_0000, 2410)
    case.load_frame(0, 0, gm.frame_word(0x0001_0000, 0x1234_5678))
    case.gate(0, 0, ONE, 2411)
    case.drain(limit)

    return case


# --------------------------------------------------------------------------
# errors
# --------------------------------------------------------------------------

def case_errors():
    case = Case("errors", seed=4)

    qubits = [1, 17, 34, 51, 68, 85, 102, 119]
    for qubit in qubits:
        f0 = 4 * (qubit & 15)
        case.record(qubit, 0, gm.PULSE, f0, amplitude=32767)
        case.record(qubit, 1, gm.VIRTUAL_Z, f0)
        case.record(qubit, 3, gm.TWO_QUBIT, f0)

    # First gate after reset in the upper half of the range
    start = 0xC000_0000_0100
    case.gate(0, 1, ONE, start)

    # Each reserved bit alone, then all of them
    for bit in range(6):
        case.gate(0, 17, ONE, start + bit, reserved=1 << bit, gap=bit)
    case.gate(1, 17, 0x1000, start, reserved=0x3F)

    # Field errors take no part in the order check
    case.gate(0, 34, ONE, start - 50, reserved=0x20)
    case.gate(0, 34, ONE, start + 100, reserved=0x01)
    case.gate(0, 34, ONE, start + 1)

    # Order errors are executed
    start += 1
    case.gate(0, 51, ONE, start - 1)
    case.gate(1, 51, 0x0400_0000, start - 1)
    case.gate(0, 51, ONE, start)
    case.gate(1, 68, 0x0000_0010, (start - (1 << 47) + 1) & gm.MASK48)
    case.gate(0, 68, -ONE, start)
    start += (1 << 47) - 1
    case.gate(0, 68, ONE, start & gm.MASK48)
    case.gate(0, 85, ONE, (start - 20) & gm.MASK48)
    case.gate(0, 85, ONE, start & gm.MASK48)

    # Saturation at both ends
    case.gate(0, 102, 1 << 31, start & gm.MASK48)
    case.gate(0, 102, (1 << 31) - 1, start & gm.MASK48)

    # Same frame twice, alone and with other errors
    case.gate(3, 119, two_qubit_angle(7, 4 * (119 & 15), 0x1), start & gm.MASK48)
    case.gate(3, 119, two_qubit_angle(7, 4 * (119 & 15), 0x2), (start - 5) & gm.MASK48)
    case.gate(3, 119, two_qubit_angle(7, 4 * (119 & 15), 0x3), start & gm.MASK48,
              reserved=0x04)
    case.gate(3, 119, two_qubit_angle(0, 4, 0x4), start & gm.MASK48)
    case.gate(0, 119, ONE, start & gm.MASK48)

    return case


CASES = {
    "workload": case_workload,
    "random": case_random,
    "ordering": case_ordering,
    "errors": case_errors,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        case = CASES[name]()
        case.write(args.out)
        pulses = sum(len(p) for p in case.engine.pulses)
        print("%-9s %5d lines %5d pulses %4d records %3d frames"
              % (name, len(case.stimulus), pulses, len(case.calib_preload), len(case.frame_preload)))


if __name__ == "__main__":
    main()
